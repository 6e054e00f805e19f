include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The tree is built from LVT buffers alone. Left to itself the builder mixes
# in SLVT sizes, whose leakage counts against the SLVT share.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# repair margins from the tree on
# Hold keeps 10 ps, for the one SPEF that the flow reads for both corners and
# for flat timing at the top, which reads hold 4 to 6 ps worse than the block
# alone. At 20 ps the first tree took 9,292 hold buffers.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Extracted wires load the nets more than the global route's estimate, and
# the first routed block had 61 pins over the 320 ps slew limit at SS, so the
# repairs aim 20% inside the slew and capacitance limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
