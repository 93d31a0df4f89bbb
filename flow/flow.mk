include flow/config.mk

PNR_DIR ?= build/pnr
export PNR_DIR

PLACE_TARGET := place-global
PLACED_DEF := $(PNR_DIR)/7_detail_place.def
PLACED_NETLIST := $(PNR_DIR)/7_detail_place.v
FLOORPLAN_CHECK_TARGET := check-floorplan

PNR_RUN = $(if $(PNR),$(PNR),$(error PNR is not set: include tools/tools.mk ahead of flow/flow.mk)) \
          -threads $(NUM_CORES) -exit
IMAGE_RUN = $(if $(OPENROAD),$(OPENROAD),$(error OPENROAD is not set: include tools/tools.mk ahead of flow/flow.mk)) \
            -threads $(NUM_CORES) -exit

# Each stage logs to its own file and keeps it when it fails.
define stage
	@mkdir -p $(PNR_DIR)
	@echo "$(1)"
	@start=$$(date +%s); status=0; $(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 || status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(PNR_DIR)/stage_times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(PNR_DIR)/$(1).log; exit $$status; fi
endef

# FLOORPLAN
$(PNR_DIR)/plan.tcl: flow/floorplan.py flow/config.mk
	@mkdir -p $(PNR_DIR)
	python3 flow/floorplan.py --tcl $@ --json $(PNR_DIR)/plan.json > $(PNR_DIR)/floorplan.txt
	@cat $(PNR_DIR)/floorplan.txt

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/plan.tcl flow/1_floorplan.tcl flow/common.tcl $(NETLIST) $(SDC_FILE)
	$(call stage,1_floorplan)

$(PNR_DIR)/2_macros.odb: $(PNR_DIR)/1_floorplan.odb flow/2_macros.tcl
	$(call stage,2_macros)

$(PNR_DIR)/3_scan_swap.odb: $(PNR_DIR)/2_macros.odb flow/3_scan_swap.tcl
	$(call stage,3_scan_swap)

$(PNR_DIR)/4_grid.odb: $(PNR_DIR)/3_scan_swap.odb flow/4_grid.tcl
	$(call stage,4_grid)

# PLACEMENT
PLACE_CHECKS = flow/report_placement.tcl flow/checks.tcl

$(PNR_DIR)/5_global_place.odb: $(PNR_DIR)/4_grid.odb flow/5_global_place.tcl flow/capture_place.tcl $(PLACE_CHECKS)
	$(call stage,5_global_place)

$(PNR_DIR)/scan_chains.tcl: $(PNR_DIR)/5_global_place.odb flow/scan_plan.py flow/layout_db.py
	python3 flow/scan_plan.py $(PNR_DIR)/5_global_place.def --tcl $@ --json $(PNR_DIR)/scan_chains.json \
	  > $(PNR_DIR)/scan_plan.log
	@cat $(PNR_DIR)/scan_plan.log

$(PNR_DIR)/6_stitch.odb: $(PNR_DIR)/scan_chains.tcl flow/6_stitch.tcl $(PLACE_CHECKS)
	$(call stage,6_stitch)

$(PNR_DIR)/7_detail_place.odb: $(PNR_DIR)/6_stitch.odb flow/7_detail_place.tcl $(PLACE_CHECKS)
	$(call stage,7_detail_place)

$(PNR_DIR)/placed.png: $(PNR_DIR)/7_detail_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(IMAGE_RUN) flow/image.tcl > $(PNR_DIR)/image.log 2>&1

# TARGETS
# place-global stops after the stitched, timing-driven global placement and is
# the one CI runs; place goes on through detailed placement and the checks.
.PHONY: place-global place check-floorplan placed-image
place-global: $(PNR_DIR)/6_stitch.odb

place: $(PNR_DIR)/7_detail_place.odb check-floorplan

check-floorplan: $(PNR_DIR)/7_detail_place.odb flow/check_floorplan.py
	python3 flow/check_floorplan.py --floorplan $(PNR_DIR)/3_scan_swap.def --placed $(PLACED_DEF) \
	  --plan $(PNR_DIR)/plan.json

placed-image: $(PNR_DIR)/placed.png
