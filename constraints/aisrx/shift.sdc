# scan_en is left free, so that its moves between shift and capture are timed
# as data from the tester's window to every scan flop and clock gate.
set period 40.0
set test_mode 1
set scan_en free
source constraints/aisrx/aisrx.sdc
