# SPARE CELLS
# One group's cells as role and master pairs. The capture regions' groups add
# a clock inverter for capture on the falling edge.
export SPARE_CELLS = flop sg13g2_dfrbpq_1 scanflop sg13g2_sdfrbpq_1 \
  clkbuf sg13g2_buf_4 clkgate sg13g2_slgcp_1 \
  diode sg13g2_antennanp diode sg13g2_antennanp \
  delay sg13g2_dlygate4sd3_1 delay sg13g2_dlygate4sd3_1 \
  nand sg13g2_nand2_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 nor sg13g2_nor2_1 \
  inv sg13g2_inv_1 xnor sg13g2_xnor2_1 xnor sg13g2_xnor2_1 \
  mux sg13g2_mux2_1 aoi sg13g2_a21oi_1
export SPARE_REGION_CELLS = clkinv sg13g2_inv_4
export SPARE_TIE_CELL = sg13g2_tielo
# A group's box, whose cells fill it row by row from its lower left corner.
export SPARE_GROUP_WIDTH = 40
export SPARE_GROUP_ROWS = 4
