# Flow settings of the 1.25 GHz product (core_clk 800 ps): revision 2's settings with the
# grade's own values ahead of them. Only the grade's build reads this file.

TNR_GRADE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Clock tree
# Wide clock gates are split so that their registers hang lower in the tree and share more
# of it with the registers they talk to. At global route this gave about 10 ps of setup and
# 1,600 fewer hold buffers at the tree step on release 1.1's layout.
export TNR_GATE_SPLIT ?= 192

# ECO
# The worst hold paths run from the cur_data pins into the current-frame entries, whose clock
# arrives about 20 ps after the registers' mean that the port budgets count from. A 10 ps
# margin in the flow's extraction left 8.7 ps at sign-off's FF corner in release 1.1.
export TNR_ECO_HOLD_MARGIN ?= 14

include $(TNR_GRADE_DIR)/config.mk
