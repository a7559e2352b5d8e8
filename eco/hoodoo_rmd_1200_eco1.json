{
  "grade": "hoodoo_rmd_1200",
  "marker_remedy": "regular neighbour",
  "tapeout_md5": "42498b0caded39b9a0c415d0f1be58e9",
  "taps": [
    {"net": "_009351_", "signal": "u_decoder.register_take"},
    {"net": "_040452_", "signal": "u_decoder.head[27]"},
    {"net": "_040454_", "signal": "u_decoder.head[26]"},
    {"net": "_009585_", "signal": "u_decoder.head[25]", "inverted": true},
    {"net": "_009584_", "signal": "u_decoder.head[24]", "inverted": true},
    {"net": "_040430_", "signal": "u_decoder.drop", "inverted": true}
  ],
  "cells": [
    {"spare": "spare_decoder_0_nand2_2", "pins": {"A": "_009585_", "B": "_009584_", "Y": "eco1_address_low"}},
    {"spare": "spare_decoder_0_aoi21_0", "pins": {"A1": "_040454_", "A2": "eco1_address_low", "B": "_040452_", "Y": "eco1_register_unused_n"}},
    {"spare": "spare_decoder_0_inv_0", "pins": {"A": "_009351_", "Y": "eco1_register_take_n"}},
    {"spare": "spare_decoder_0_oai21_0", "pins": {"A1": "eco1_register_take_n", "A2": "eco1_register_unused_n", "B": "_040430_", "Y": "eco1_drop"}},
    {"spare": "spare_decoder_0_inv_1", "pins": {"A": "eco1_drop", "Y": "eco1_drop_n"}}
  ],
  "loads": [
    {"instance": "_076455_", "pin": "B2", "from": "_040430_", "to": "eco1_drop_n"}
  ]
}
