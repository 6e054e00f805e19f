include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The tree is built from LVT buffers alone. Left to itself the builder mixes
# in SLVT sizes, whose leakage counts against the SLVT share.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# repair margins from the tree on
# Hold gets 20 ps, twice the placement margin, because the flow reads one
# SPEF for both corners and flat timing at the top reads hold a few ps worse.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20
