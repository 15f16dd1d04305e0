# The speed grade that the layout is closed at
#
# One layout of each level serves both grades, so the flow closes it at the 900 MHz grade's
# functional core_clk period, 1111 ps. The 800 MHz grade (1250 ps) signs off the same layout.
# The constraints read the period from CORE_PERIOD_FUNC (constraints/signoff_sdc.tcl); the
# project's checks set it for each grade they time.

ifndef GRADE_MK
GRADE_MK := $(lastword $(MAKEFILE_LIST))

# A derivative with one grade lays out at that grade's period and sets both ahead of this file.
LAYOUT_CORE_PERIOD ?= 1111
export CORE_PERIOD_FUNC = $(LAYOUT_CORE_PERIOD)

# The grades, by sign-off configuration suffix and functional core_clk period in ps
GRADES ?= 800 900
GRADE_PERIOD_800 := 1250
GRADE_PERIOD_900 := 1111
GRADE_PERIOD_NS_800 := 1.25
GRADE_PERIOD_NS_900 := 1.111

endif
