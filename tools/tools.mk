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
# Hold repair pads no end that already meets the margin, in every
# configuration.
HOLD_PADDING := off
export HOLD_PADDING
