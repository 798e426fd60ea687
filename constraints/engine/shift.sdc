# scan_en is left free, so that its moves between shift and capture are timed
# as data within the budget that the chip gives it.
set period 40.0
set test_mode 1
set scan_en free
set reset 1
set driver sg13g2_buf_4
source constraints/engine/engine.sdc
