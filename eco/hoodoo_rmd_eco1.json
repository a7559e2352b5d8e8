{
  "grade": "hoodoo_rmd",
  "marker_remedy": "keep-out",
  "tapeout_md5": "2136ba44ea259b9c62fa09f5131a1209",
  "taps": [
    {"net": "_40297_", "signal": "u_decoder.register_take"},
    {"net": "_40295_", "signal": "u_decoder.head[27]"},
    {"net": "_40294_", "signal": "u_decoder.head[26]"},
    {"net": "_09905_", "signal": "u_decoder.head[25]", "inverted": true},
    {"net": "_09904_", "signal": "u_decoder.head[24]", "inverted": true},
    {"net": "_40269_", "signal": "u_decoder.drop", "inverted": true}
  ],
  "cells": [
    {"spare": "spare_decoder_0_nand2_2", "pins": {"A": "_09905_", "B": "_09904_", "Y": "eco1_address_low"}},
    {"spare": "spare_decoder_0_aoi21_0", "pins": {"A1": "_40294_", "A2": "eco1_address_low", "B": "_40295_", "Y": "eco1_register_unused_n"}},
    {"spare": "spare_decoder_0_inv_0", "pins": {"A": "_40297_", "Y": "eco1_register_take_n"}},
    {"spare": "spare_decoder_0_oai21_0", "pins": {"A1": "eco1_register_take_n", "A2": "eco1_register_unused_n", "B": "_40269_", "Y": "eco1_drop"}}
  ],
  "loads": [
    {"instance": "_75722_", "pin": "A3", "from": "_40292_", "to": "eco1_drop"},
    {"instance": "_75721_", "pin": "A", "from": "_40269_", "to": "eco1_drop"},
    {"instance": "_75705_", "pin": "B2", "from": "_40269_", "to": "_40292_"}
  ]
}
