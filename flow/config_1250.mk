# Flow settings of the 1.25 GHz grade (core_clk 800 ps): release 1.0's settings with the
# grade's own values ahead of them. The outline is frozen at 1.0's 426 rows.

TNR_GRADE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export TNR_CORE_ROWS ?= 426

include $(TNR_GRADE_DIR)/config.mk
