# BACK END
# Read by the Makefile after the placement stages. The final stage keeps
# the database as final.odb and writes the hand-off files under the
# design's name, which the sign-off configuration reads.
.PHONY: cts groute droute vtswap final gds views layout equiv

$(eval $(call stage,cts,$(BUILD_DIR)/place/place.odb,flow/scan_enable_tree.tcl))
$(eval $(call stage,groute,$(BUILD_DIR)/cts/cts.odb,flow/hold_recovery.tcl))
$(eval $(call stage,droute,$(BUILD_DIR)/groute/groute.odb))
$(eval $(call stage,vtswap,$(BUILD_DIR)/droute/droute.odb))
$(eval $(call stage,final,$(BUILD_DIR)/vtswap/vtswap.odb))

cts: $(BUILD_DIR)/cts/cts.odb
groute: $(BUILD_DIR)/groute/groute.odb
droute: $(BUILD_DIR)/droute/droute.odb
vtswap: $(BUILD_DIR)/vtswap/vtswap.odb
final: $(BUILD_DIR)/final/final.odb

# GDS
# KLayout merges the final DEF with the kit's cell layouts.
FINAL_DEF := $(BUILD_DIR)/final/$(DESIGN).def
FINAL_GDS := $(BUILD_DIR)/final/$(DESIGN).gds

# The final stage empties its folder, so the GDS and the views also
# depend on the database itself: make would otherwise keep the GDS it saw
# before the stage ran, when the rebuilt database has the same content.
$(FINAL_GDS): $(BUILD_DIR)/final/final.odb $(call stamp,$(BUILD_DIR)/final/final.odb flow/gds.py)
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ \
	  > $(BUILD_DIR)/final/gds.log 2>&1 || (tail -20 $(BUILD_DIR)/final/gds.log; rm -f $@; exit 1)

gds: $(FINAL_GDS)

# TIMING VIEWS
# One session a corner, so that neither view takes the other's delays.
FINAL_VIEWS := $(BUILD_DIR)/final/$(DESIGN)_slow.lib $(BUILD_DIR)/final/$(DESIGN)_fast.lib

$(BUILD_DIR)/final/$(DESIGN)_%.lib: $(BUILD_DIR)/final/final.odb $(call stamp,$(BUILD_DIR)/final/final.odb flow/views.tcl)
	VIEW_CORNER=$* $(PNR) $(PNR_OPTIONS) flow/views.tcl > $(BUILD_DIR)/final/views_$*.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/final/views_$*.log; rm -f $@; exit 1)

views: $(FINAL_VIEWS)
layout: $(FINAL_GDS) $(FINAL_VIEWS)

include tools/equiv.mk

# ROUTED PICTURE
$(BUILD_DIR)/droute/droute.png: $(call stamp,$(BUILD_DIR)/droute/droute.odb flow/picture.tcl)
	PICTURE_STAGE=droute PICTURE_WIRES=1 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_init flow/picture.tcl > $(BUILD_DIR)/droute/picture.log 2>&1

picture-routed: $(BUILD_DIR)/droute/droute.png

# The run records show both pictures exactly as drawn here, under the
# grade's suffix.
.PHONY: record-pictures
record-pictures: $(BUILD_DIR)/place/place.png $(BUILD_DIR)/droute/droute.png $(BUILD_DIR)/groute/congestion.png
	cp $(BUILD_DIR)/place/place.png runs/place$(CONFIG_SUFFIX).png
	cp $(BUILD_DIR)/droute/droute.png runs/route$(CONFIG_SUFFIX).png
	cp $(BUILD_DIR)/groute/congestion.png runs/congestion$(CONFIG_SUFFIX).png


# CONGESTION PICTURE
# The router draws no picture, so openroad routes the routing stage's
# placement again with the flow's layers and reserve, and draws its use of
# every gcell. Its layer split differs from the router's, so the figures
# come from make route-demand.
$(BUILD_DIR)/groute/congestion.png: $(call stamp,$(BUILD_DIR)/groute/groute.odb flow/picture.tcl flow/settings.tcl)
	PICTURE_STAGE=groute PICTURE_CONGESTION=1 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_init flow/picture.tcl > $(BUILD_DIR)/groute/congestion_picture.log 2>&1

.PHONY: picture-congestion route-demand
picture-congestion: $(BUILD_DIR)/groute/congestion.png

# ROUTING DEMAND
# Demand per region from the routed wires, beside the router's use of its
# gcells when it routes the routing stage's database again.
DEMAND_DIR = $(BUILD_DIR)/demand
DEMAND_DEF ?= $(FINAL_DEF)

route-demand: $(BUILD_DIR)/groute/groute.odb
	@test -f $(DEMAND_DEF) || { echo "ROUTE DEMAND FAIL: no $(DEMAND_DEF)"; exit 1; }
	@mkdir -p $(DEMAND_DIR)
	@CHECK_DB=$(BUILD_DIR)/groute/groute.odb DEMAND_GCELLS=$(DEMAND_DIR)/gcells.txt \
	$(PNR) $(PNR_OPTIONS) scripts/route_demand_grt.tcl > $(DEMAND_DIR)/route_demand_grt.log 2>&1 \
	  || (tail -20 $(DEMAND_DIR)/route_demand_grt.log; exit 1)
	@python3 scripts/route_demand.py $(DEMAND_DEF) --gcells $(DEMAND_DIR)/gcells.txt > $(DEMAND_DIR)/route_demand.txt; \
	status=$$?; tail -n 1 $(DEMAND_DIR)/route_demand.txt; exit $$status
