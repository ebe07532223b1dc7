# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 4
SYNTH_OPTIONS := $(SYNTH_SCRIPT)
SYNTH_SUMMARY := grep -h FLOW-040

# PLACE AND ROUTE
# Each stage script sets its own thread count.
PNR := laypnr
PNR_OPTIONS := -exit

# SIMULATION
SIM := poppy
SIM_OPTIONS := sim
SCAN_SIM_OPTIONS := +nospecify --threads 4
BENCH_SIM_OPTIONS := --threads 4
SIM_DEFINES = $(addprefix -D,$(RTL_DEFINES))

# EQUIVALENCE
EQCHECK := eqcheck
EQCHECK_OPTIONS := --config

# HOOKS
# Reports of the router's own at the end of the placement stage.
PLACE_HOOK := tools/hooks/place_reports.tcl
export PLACE_HOOK

# REPAIR PRICE
# Percent of cell area that the router's repair may spend for one percent
# of the period, by speed grade. Unset keeps the router's default.
REPAIR_HOOK := tools/hooks/repair_price.tcl
REPAIR_AREA_PER_PERIOD.1500 := 10
REPAIR_AREA_PER_PERIOD = $(REPAIR_AREA_PER_PERIOD.$(GRADE))
export REPAIR_HOOK REPAIR_AREA_PER_PERIOD

# HOLD PADDING
# Hold repair also pads ends that meet the margin, unless a configuration
# turns that off: the compact derivative, the 1,500 MHz grade and the
# wide-memory derivative do, so only the 1,350 MHz grade pads.
HOLD_PADDING.compact := off
HOLD_PADDING.1500 := off
HOLD_PADDING.wide := off
HOLD_PADDING = $(if $(filter off,$(HOLD_PADDING.$(FOOTPRINT)) $(HOLD_PADDING.$(GRADE)) $(HOLD_PADDING.$(MEMORY))),off)
export HOLD_PADDING
