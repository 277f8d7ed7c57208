# Flow settings of tnr_r2s, revision 2 in the derivative's smaller outline: revision 2's
# settings with the derivative's own values ahead of them. Only the derivative's build reads
# this file.

TNR_SMALL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Floorplan
# 380 rows give a die of 209.52 x 104.76 um and a core of 207.36 x 102.60 um. The
# utilization is what the synthesized cells and macros fill of that core.
export TNR_CORE_ROWS   ?= 380
export TNR_UTILIZATION ?= 0.577
export TNR_STRIP       ?= 8.8

# Pins
# The south row keeps the DMA's order from the west corner at four M5 tracks, so that it
# ends near x = 156 um, clear of the east stack's pin band at 165 um. Ten tracks on the
# north edge end the AXI port near x = 156 um, clear of u_cur's band.
export TNR_SOUTH_TRACKS ?= 4
export TNR_NORTH_TRACKS ?= 10

# Clock tree
# At a 60 ps advance u_win_odd's clock led the registers' mean by only 36.9 ps at FF, and four
# of its write data inputs took hold buffers at the pins. 65 ps leaves every macro at least
# 38 ps ahead at FF with no hold buffer at a macro pin (runs/outline-01.rst).
export TNR_MACRO_CLOCK_ADVANCE ?= 65

# Figures of the project's own checks on this level
export TNR_CHECK_MAX_PLACED   ?= 70
export TNR_CHECK_VIEW_OUTLINE ?= 209.52 104.76
# tnr_r2's lag of the pixel port registers behind the registers' mean at FF (1.2 ps) plus 5 ps
export TNR_CHECK_PORT_LAG_MAX ?= 6.2

include $(TNR_SMALL_DIR)/config.mk
