# Flow settings of the 1.25 GHz grade (core_clk 800 ps): release 1.0's settings with the
# grade's own values ahead of them. The outline is frozen at 1.0's 426 rows.

TNR_GRADE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export TNR_CORE_ROWS ?= 426

# Clock tree
# Wide clock gates are split so that their registers hang lower in the tree and share more
# of it with the registers they talk to. At global route this gave about 10 ps of setup and
# 1,600 fewer hold buffers at the tree step.
export TNR_GATE_SPLIT ?= 192

# ECO
# The worst hold paths run from the cur_data pins into the current-frame entries, whose clock
# arrives about 20 ps after the registers' mean that the port budgets count from. A 10 ps
# margin in the flow's extraction left 8.7 ps at sign-off's FF corner.
export TNR_ECO_HOLD_MARGIN ?= 14

include $(TNR_GRADE_DIR)/config.mk
