# psi build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
FLOW_WORK := $(BUILD)/flow
STAMPS := $(FLOW_WORK)/stamps
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/psi/base
CONFIG := $(ROOT)/flow/config.mk
SCRIPTS := flow/scripts

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME is not set)
endif

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(FLOW_WORK)

# The stages call ORFS in turn and must never overlap
.NOTPARALLEL:

.PHONY: all ci signoff drc-extra views picture picture-final platform synth floorplan place cts route eco eco-corners final check check-withdrawn check-floorplan db-hashes clean FORCE
all: final check

# Stage inputs
KIT_FILES := $(shell find $(FLOW_HOME)/platforms/ihp-sg13g2 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram -type f 2>/dev/null | sort)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FILES := flow/sdc/psi_func.sdc flow/sdc/psi_shift.sdc

PLATFORM_INPUTS := $(SCRIPTS)/make_platform.sh $(KIT_FILES)
WITHDRAWN_INPUTS := $(STAMPS)/platform.sum tests/check_withdrawn.sh tests/cases/psi_sram_1024x64_withdrawn.sv \
                    rtl/psi_sram_512x64.sv
SYNTH_INPUTS := $(STAMPS)/platform.sum flow/config.mk design.json $(RTL_FILES) $(SDC_FILES)
FLOORPLAN_INPUTS := $(STAMPS)/synth.sum $(addprefix $(SCRIPTS)/,post_floorplan.tcl scan_replace.tcl floorplan.tcl \
                    pins.tcl tapcell.tcl pdn.tcl make_tracks.tcl fastroute.tcl)
PLACE_INPUTS := $(STAMPS)/floorplan.sum $(SCRIPTS)/post_global_place.tcl $(SCRIPTS)/scan_stitch.tcl \
                $(SCRIPTS)/place_repair.tcl
CTS_INPUTS := $(STAMPS)/place.sum $(addprefix $(SCRIPTS)/,pre_cts.tcl post_cts.tcl sram_clock.tcl clock_nets.tcl clock_gates.tcl)
ROUTE_INPUTS := $(STAMPS)/cts.sum $(SCRIPTS)/pre_global_route.tcl
ECO_INPUTS := $(STAMPS)/route.sum flow/eco.mk $(addprefix $(SCRIPTS)/,eco_extract.tcl eco_parasitics.tcl eco_targets.tcl eco.tcl spef_drop_nets.py)
ECO_CORNER_INPUTS := $(STAMPS)/eco.sum $(addprefix $(SCRIPTS)/,eco_extract.tcl eco_parasitics.tcl eco_targets.tcl eco_corner.tcl)
FINAL_INPUTS := $(STAMPS)/eco_corners.sum

# Hash a stage's inputs into its .sum file, which is rewritten only when the hash changes.
# A stage's .done file keeps the hash that it was built from, and a .sum that matches it
# again takes its date, so make redoes a stage for changed content and never for a date.
# Variables set on the command line count as an input of every stage. Files inside the
# checkout are named relative to it, so a checkout elsewhere keeps its stages' hashes.
define input_hash
$(shell mkdir -p $(STAMPS) && cd $(ROOT) && \
  hash=$$({ echo '$(MAKEOVERRIDES)'; for file in $(2); do \
    rel=$${file#$(ROOT)/}; \
    if [ -f "$$file" ]; then echo "$$rel $$(sha256sum < "$$file" | cut -d' ' -f1)"; else echo "missing $$rel"; fi; \
  done; } | sha256sum | cut -d' ' -f1) && \
  sum=$(STAMPS)/$(1).sum && done=$(STAMPS)/$(1).done && \
  if [ "$$hash" != "$$(cat $$sum 2>/dev/null)" ]; then echo "$$hash" > $$sum; fi && \
  if [ "$$hash" = "$$(cat $$done 2>/dev/null)" ]; then touch -r $$done $$sum; fi)
endef

# Evaluate in chain order, since each stage hashes the .sum of the one before
$(call input_hash,platform,$(PLATFORM_INPUTS))
$(call input_hash,withdrawn,$(WITHDRAWN_INPUTS))
$(call input_hash,synth,$(SYNTH_INPUTS))
$(call input_hash,floorplan,$(FLOORPLAN_INPUTS))
$(call input_hash,place,$(PLACE_INPUTS))
$(call input_hash,cts,$(CTS_INPUTS))
$(call input_hash,route,$(ROUTE_INPUTS))
$(call input_hash,eco,$(ECO_INPUTS))
$(call input_hash,eco_corners,$(ECO_CORNER_INPUTS))
$(call input_hash,final,$(FINAL_INPUTS))

# Redo a stage whose database has gone missing
missing = $(if $(wildcard $(1)),,FORCE)

# Run-time platform without the withdrawn SRAM shape
platform: $(STAMPS)/platform.done
$(STAMPS)/platform.done: $(STAMPS)/platform.sum $(call missing,$(BUILD)/platform/ihp-sg13g2/lef/sg13g2_tech.lef)
	$(SCRIPTS)/make_platform.sh $(BUILD)/platform
	cp $< $@

# A reference to the withdrawn shape must fail synthesis and linking
check-withdrawn: $(STAMPS)/withdrawn.done
$(STAMPS)/withdrawn.done: $(STAMPS)/withdrawn.sum $(STAMPS)/platform.done
	tests/check_withdrawn.sh $(BUILD)/platform $(BUILD)/tests/withdrawn
	cp $< $@

# Synthesis
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.sum $(STAMPS)/platform.done $(call missing,$(RESULTS)/1_synth.odb) | $(STAMPS)/withdrawn.done
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

# Floorplan, scan flops, macros, pins and power grid
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum $(STAMPS)/synth.done $(call missing,$(RESULTS)/2_floorplan.odb)
	$(ORFS) do-floorplan
	cp $< $@

# Global placement, scan stitching, repair and detailed placement
place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.sum $(STAMPS)/floorplan.done $(call missing,$(RESULTS)/3_place.odb)
	$(ORFS) do-place
	cd $(ROOT) && RESULTS_DIR=$(RESULTS) PSI_ROOT=$(ROOT) FLOW_SCAN_FREE=1 \
	  openroad -no_init -no_splash -threads 8 -exit $(SCRIPTS)/place_repair.tcl > $(FLOW_WORK)/logs/place_repair.log 2>&1; \
	  status=$$?; grep "place_repair\|worst slack\|tns" $(FLOW_WORK)/logs/place_repair.log; exit $$status
	grep -q "place_repair: done" $(FLOW_WORK)/logs/place_repair.log
	cp $< $@

# Clock tree and repair against the built tree
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.sum $(STAMPS)/place.done $(call missing,$(RESULTS)/4_cts.odb)
	$(ORFS) do-cts
	cp $< $@

# Global and detailed routing
route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.sum $(STAMPS)/cts.done $(call missing,$(RESULTS)/5_3_fillcell.odb)
	$(ORFS) do-route
	cp $< $@

# Last timing fixes on the routed database, in rounds. Each round extracts in a session of
# its own, then repairs on that extraction and routes the changed nets; the next round
# measures the routed result. Its settings are in flow/eco.mk.
include $(ROOT)/flow/eco.mk
eco: $(STAMPS)/eco.done
$(STAMPS)/eco.done: $(STAMPS)/eco.sum $(STAMPS)/route.done $(call missing,$(RESULTS)/5_4_eco_$(PSI_ECO_ROUNDS).odb)
	for round in $$(seq 1 $(PSI_ECO_ROUNDS)); do \
	  PSI_ECO_ROUND=$$round $(ORFS) run RUN_SCRIPT=$(ROOT)/$(SCRIPTS)/eco_extract.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_extract_$$round > /dev/null || exit 1; \
	  grep -q "^eco_extract: done" $(FLOW_WORK)/logs/ihp-sg13g2/psi/base/5_4_eco_extract_$$round.log || exit 1; \
	  PSI_ECO_ROUND=$$round $(ORFS) run RUN_SCRIPT=$(ROOT)/$(SCRIPTS)/eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_$$round > /dev/null || exit 1; \
	  sed "s/^eco:/eco round $$round:/" $(FLOW_WORK)/logs/ihp-sg13g2/psi/base/5_4_eco_$$round.log | grep "^eco round"; \
	  grep -q "^eco: done" $(FLOW_WORK)/logs/ihp-sg13g2/psi/base/5_4_eco_$$round.log || exit 1; \
	done
	cp $< $@

# One more round at each corner alone, slow then fast, timed as sign-off times it
# (flow/scripts/eco_corner.tcl says why): slew at slow, hold at fast. Each is extracted in a
# session of its own, as the rounds are.
SLOW_ROUND := $(shell echo $$(($(PSI_ECO_ROUNDS) + 1)))
FAST_ROUND := $(shell echo $$(($(PSI_ECO_ROUNDS) + 2)))
eco-corners: $(STAMPS)/eco_corners.done
$(STAMPS)/eco_corners.done: $(STAMPS)/eco_corners.sum $(STAMPS)/eco.done $(call missing,$(RESULTS)/5_route.odb)
	for step in slow:$(SLOW_ROUND) fast:$(FAST_ROUND); do \
	  corner=$${step%%:*}; round=$${step#*:}; \
	  PSI_ECO_ROUND=$$round $(ORFS) run RUN_SCRIPT=$(ROOT)/$(SCRIPTS)/eco_extract.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_extract_$$round > /dev/null || exit 1; \
	  grep -q "^eco_extract: done" $(FLOW_WORK)/logs/ihp-sg13g2/psi/base/5_4_eco_extract_$$round.log || exit 1; \
	  PSI_ECO_ROUND=$$round $(ORFS) run RUN_SCRIPT=$(ROOT)/$(SCRIPTS)/eco_corner.tcl CORNERS=$$corner \
	    RUN_LOG_NAME_STEM=5_4_eco_$$round > /dev/null || exit 1; \
	  grep "^eco corner:" $(FLOW_WORK)/logs/ihp-sg13g2/psi/base/5_4_eco_$$round.log | grep -v "reference pin"; \
	  grep -q "^eco corner: done" $(FLOW_WORK)/logs/ihp-sg13g2/psi/base/5_4_eco_$$round.log || exit 1; \
	done
	cp $(RESULTS)/5_4_eco_$(FAST_ROUND).odb $(RESULTS)/5_route.odb
	cp $< $@

# Fill, final reports and GDS
final: $(STAMPS)/final.done
$(STAMPS)/final.done: $(STAMPS)/final.sum $(STAMPS)/eco_corners.done $(call missing,$(RESULTS)/6_final.gds)
	$(ORFS) do-finish do-gds
	cp $< $@

# Hand-off views: a timing view for each corner, each written in a session of its own
# (flow/scripts/views.tcl), from the final constraints without their port drivers, and
# the abstract LEF with the antenna areas behind each pin (flow/scripts/lef_antenna.py)
VIEWS := $(BUILD)/views
views: $(STAMPS)/final.done
	grep -v "^set_driving_cell" $(RESULTS)/6_final.sdc > $(RESULTS)/6_final_views.sdc
	for corner in slow fast typ; do \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/$(SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner CORNERS=$$corner \
	    > /dev/null || exit 1; \
	  grep -q "^views: done $$corner" $(FLOW_WORK)/logs/ihp-sg13g2/psi/base/7_views_$$corner.log || exit 1; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final_views.sdc \
	  $(RESULTS)/6_final_slow.spef $(RESULTS)/6_final_fast.spef $(RESULTS)/6_final_typ.spef \
	  $(RESULTS)/psi_slow.lib $(RESULTS)/psi_fast.lib $(RESULTS)/psi_typ.lib $(VIEWS)/
	openroad -python -no_splash -exit $(SCRIPTS)/lef_antenna.py $(RESULTS)/6_final.odb $(RESULTS)/psi.lef \
	  $(VIEWS)/psi.lef > $(FLOW_WORK)/logs/ihp-sg13g2/psi/base/7_views_lef_antenna.log 2>&1 || \
	  { cat $(FLOW_WORK)/logs/ihp-sg13g2/psi/base/7_views_lef_antenna.log; exit 1; }
	grep "^lef_antenna:" $(FLOW_WORK)/logs/ihp-sg13g2/psi/base/7_views_lef_antenna.log

# Sign-off: the command in both modes and every corner, then the project's own checks
signoff: $(STAMPS)/final.done views
	tests/signoff.sh

# The kit's extra DRC rules on the final GDS. Sign-off leaves them out, as at a release of
# this size (decks.extra_rules = false); this runs the command's drc check alone from a
# run-time copy of the configuration with the setting turned on. About 2.5 hours.
drc-extra: $(STAMPS)/final.done
	mkdir -p $(BUILD)/extra
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/psi.toml > $(BUILD)/extra/psi.toml
	grep -q '^extra_rules = true$$' $(BUILD)/extra/psi.toml
	signoff run $(BUILD)/extra/psi.toml --only drc --out $(BUILD)/signoff-extra -j 4

# Floorplan and scan targets on the placed database. The wrong settings case must fail.
check: check-withdrawn check-floorplan
check-floorplan: $(STAMPS)/place.done
	tests/check_floorplan.py --odb $(RESULTS)/3_place.odb --config $(CONFIG)
	@echo "check-floorplan: the wrong settings case must fail"
	@if tests/check_floorplan.py --odb $(RESULTS)/3_place.odb --config tests/cases/floorplan_wrong_settings.mk; then \
	  echo "check-floorplan: FAIL, the wrong settings case passed"; exit 1; \
	else \
	  echo "check-floorplan: the wrong settings case failed, as it must"; \
	fi

# Layout picture of the placed block for the README
picture: $(STAMPS)/place.done
	mkdir -p $(BUILD)/picture
	PICTURE_DB=$(RESULTS)/3_place.odb PICTURE_SHAPES=$(BUILD)/picture/shapes.txt \
	  openroad -no_init -no_splash -exit $(SCRIPTS)/layout_shapes.tcl > $(BUILD)/picture/shapes.log 2>&1
	klayout -zz -r $(SCRIPTS)/layout_picture.py -rd shapes=$(BUILD)/picture/shapes.txt -rd out=runs/psi_place.png -rd width=900

# Layout picture of the final block
picture-final: $(STAMPS)/final.done
	mkdir -p $(BUILD)/picture
	PICTURE_DB=$(RESULTS)/6_final.odb PICTURE_SHAPES=$(BUILD)/picture/final_shapes.txt \
	  openroad -no_init -no_splash -exit $(SCRIPTS)/layout_shapes.tcl > $(BUILD)/picture/final_shapes.log 2>&1
	klayout -zz -r $(SCRIPTS)/layout_picture.py -rd shapes=$(BUILD)/picture/final_shapes.txt -rd out=runs/psi_final.png \
	  -rd width=900

# SHA-256 of each stage's database, so that a later build can be compared byte for byte
# with the one recorded in runs/ (runs/databases.sha256, written by this target)
DB_FILES := 3_place.odb 4_cts.odb 5_2_route.odb 5_4_eco_1.odb 5_4_eco_2.odb 5_4_eco_3.odb 5_4_eco_4.odb 5_4_eco_5.odb 5_4_eco_6.odb 6_final.odb
db-hashes: $(STAMPS)/final.done
	{ echo "# SHA-256 of the stage databases of build/, written by make db-hashes (Makefile)"; \
	  cd $(RESULTS) && sha256sum $(DB_FILES); } > runs/databases.sha256.tmp
	test $$(grep -c '\.odb$$' runs/databases.sha256.tmp) -eq $(words $(DB_FILES))
	mv runs/databases.sha256.tmp runs/databases.sha256

# Integration checks: function, model, flow through placement, floorplan and early sign-off
ci:
	tests/ci.sh

clean:
	rm -rf $(FLOW_WORK) $(BUILD)/platform $(BUILD)/tests

FORCE:
