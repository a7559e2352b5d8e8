{
  "grade": "hoodoo_rmd",
  "marker_remedy": "regular neighbour",
  "tapeout_md5": "1bf338f2a54d6f633a792ec4564cbe97",
  "taps": [
    {"net": "_40055_", "signal": "u_decoder.register_take"},
    {"net": "_40053_", "signal": "u_decoder.head[27]"},
    {"net": "_40050_", "signal": "u_decoder.head[26]"},
    {"net": "_10246_", "signal": "u_decoder.head[25]", "inverted": true},
    {"net": "_10245_", "signal": "u_decoder.head[24]", "inverted": true},
    {"net": "_40026_", "signal": "u_decoder.drop", "inverted": true}
  ],
  "cells": [
    {"spare": "spare_decoder_0_nand2_2", "pins": {"A": "_10246_", "B": "_10245_", "Y": "eco1_address_low"}},
    {"spare": "spare_decoder_0_aoi21_0", "pins": {"A1": "_40050_", "A2": "eco1_address_low", "B": "_40053_", "Y": "eco1_register_unused_n"}},
    {"spare": "spare_decoder_0_inv_0", "pins": {"A": "_40055_", "Y": "eco1_register_take_n"}},
    {"spare": "spare_decoder_0_oai21_0", "pins": {"A1": "eco1_register_take_n", "A2": "eco1_register_unused_n", "B": "_40026_", "Y": "eco1_drop"}},
    {"spare": "spare_decoder_0_inv_1", "pins": {"A": "eco1_drop", "Y": "eco1_drop_n"}}
  ],
  "loads": [
    {"instance": "_75385_", "pin": "B2", "from": "_40026_", "to": "eco1_drop_n"}
  ]
}
