{
  "grade": "hoodoo_rmd_1200",
  "marker_remedy": "regular neighbour",
  "tapeout_md5": "8ae8c88e628f611ca64067889e5308e8",
  "taps": [
    {"net": "_040526_", "signal": "u_decoder.register_take"},
    {"net": "_040523_", "signal": "u_decoder.head[27]"},
    {"net": "_040522_", "signal": "u_decoder.head[26]"},
    {"net": "_009720_", "signal": "u_decoder.head[25]", "inverted": true},
    {"net": "_009719_", "signal": "u_decoder.head[24]", "inverted": true},
    {"net": "_040497_", "signal": "u_decoder.pending_drop", "inverted": true}
  ],
  "cells": [
    {"spare": "spare_decoder_0_nand2_2", "pins": {"A": "_009720_", "B": "_009719_", "Y": "eco1_address_low"}},
    {"spare": "spare_decoder_0_aoi21_0", "pins": {"A1": "_040522_", "A2": "eco1_address_low", "B": "_040523_", "Y": "eco1_register_unused_n"}},
    {"spare": "spare_decoder_0_inv_0", "pins": {"A": "_040526_", "Y": "eco1_register_take_n"}},
    {"spare": "spare_decoder_0_oai21_0", "pins": {"A1": "eco1_register_take_n", "A2": "eco1_register_unused_n", "B": "_040497_", "Y": "eco1_pending_drop"}},
    {"spare": "spare_decoder_0_inv_1", "pins": {"A": "eco1_pending_drop", "Y": "eco1_pending_drop_n"}}
  ],
  "loads": [
    {"instance": "_076920_", "pin": "C", "from": "_040497_", "to": "eco1_pending_drop_n"}
  ]
}
