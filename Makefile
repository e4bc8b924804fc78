# Fetlar-QFP

DESIGN      := fetlar_qfp
RUN         ?= $(DESIGN)
NUM_THREADS ?= 4
RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))

BUILD  := build/$(RUN)
STAMPS := $(BUILD)/stamps
KIT    := $(FLOW_HOME)/platforms/asap7

export TECH_DIR    := $(BUILD)/tech
export RUN_DIR     := $(BUILD)
export NUM_THREADS
export TMPDIR      ?= /tmp

OPENROAD := openroad -no_init -exit
COMMON   := flow/settings.tcl flow/load.tcl $(STAMPS)/tech
KIT_FILES = $(sort $(wildcard $(KIT)/lib/NLDM/* $(KIT)/lef/*)) $(KIT)/openRoad/make_tracks.tcl $(KIT)/setRC.tcl

# Run one OpenROAD stage with its log
# $(1) stage folder, $(2) script, $(3) log name, $(4) extra environment
define openroad_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "== $(1): $(2) $(4)"
	@set -o pipefail; $(4) $(OPENROAD) $(2) 2>&1 | tee $(BUILD)/$(1)/$(3).log > /dev/null || \
	    { tail -20 $(BUILD)/$(1)/$(3).log; echo "== $(1) failed, see $(BUILD)/$(1)/$(3).log"; exit 1; }
	@grep -hE '^(floorplan|scan|pdn|place|cts|route|finish|views|check)[_a-z]*:' $(BUILD)/$(1)/$(3).log || true
endef

SHELL := /bin/bash

.PHONY: all tech synth floorplan scan pdn place-global place cts-tree stitch cts route-global route-detail route-eco route-patch route-repatch route-trim route-buffer final gds \
        views picture signoff signoff-run signoff-checks ci ci-flow check-flow check-floorplan check-floorplan-bad early ci-function clean FORCE

all: place

# Own checks of targets that signoff does not measure
include flow/checks.mk

# Technology set-up
tech: $(BUILD)/tech/tech.tcl

$(STAMPS)/tech: FORCE
	@flow/stamp.sh $@ flow/tech.tcl flow/rc_calibrate.tcl $(KIT_FILES) $(KIT)/rcx_patterns.rules

$(BUILD)/tech/tech.tcl: $(STAMPS)/tech
	@echo "== tech"
	@tclsh flow/tech.tcl $(BUILD)/tech

# Synthesis
synth: $(BUILD)/synth/netlist.v

$(STAMPS)/synth: $(STAMPS)/tech FORCE
	@flow/stamp.sh $@ $(STAMPS)/tech flow/settings.tcl flow/synth.tcl $(RTL_FILES)

$(BUILD)/synth/netlist.v: $(STAMPS)/synth | $(BUILD)/tech/tech.tcl
	@mkdir -p $(BUILD)/synth
	@echo "== synth: $(words $(RTL_FILES)) RTL files"
	@set -o pipefail; REPORTS=$(BUILD)/synth NETLIST=$@.tmp RTL_FILES="$(RTL_FILES)" \
	    yosys -c flow/synth.tcl 2>&1 | tee $(BUILD)/synth/synth.log > /dev/null || \
	    { tail -20 $(BUILD)/synth/synth.log; echo "== synth failed"; exit 1; }
	@mv $@.tmp $@
	@grep -E 'cells$$|Chip area' $(BUILD)/synth/synth_stat.txt

# Floorplan, scan flip-flops and power grid
floorplan: $(BUILD)/floorplan/floorplan.odb

$(STAMPS)/floorplan: $(BUILD)/synth/netlist.v FORCE
	@flow/stamp.sh $@ $(COMMON) $< flow/floorplan.tcl constraints/func.sdc

$(BUILD)/floorplan/floorplan.odb: $(STAMPS)/floorplan
	$(call openroad_stage,floorplan,flow/floorplan.tcl,floorplan)

scan: $(BUILD)/scan/scan.odb

$(STAMPS)/scan: $(BUILD)/floorplan/floorplan.odb FORCE
	@flow/stamp.sh $@ $(COMMON) $< flow/scan.tcl

$(BUILD)/scan/scan.odb: $(STAMPS)/scan
	$(call openroad_stage,scan,flow/scan.tcl,scan)

pdn: $(BUILD)/pdn/pdn.odb

$(STAMPS)/pdn: $(BUILD)/scan/scan.odb FORCE
	@flow/stamp.sh $@ $(COMMON) $< flow/pdn.tcl

$(BUILD)/pdn/pdn.odb: $(STAMPS)/pdn
	$(call openroad_stage,pdn,flow/pdn.tcl,pdn)

# Placement
place-global: $(BUILD)/place/global.odb

$(STAMPS)/place-global: $(BUILD)/pdn/pdn.odb FORCE
	@flow/stamp.sh $@ $(COMMON) $< flow/place_global.tcl constraints/func.sdc

$(BUILD)/place/global.odb: $(STAMPS)/place-global
	$(call openroad_stage,place,flow/place_global.tcl,global)

place: $(BUILD)/place/detail.odb

$(STAMPS)/place-detail: $(BUILD)/place/global.odb FORCE
	@flow/stamp.sh $@ $(COMMON) $< flow/place_detail.tcl constraints/func.sdc

$(BUILD)/place/detail.odb: $(STAMPS)/place-detail
	$(call openroad_stage,place,flow/place_detail.tcl,detail)

# Clock tree, scan chains and repair
# The chains are stitched once the tree is built, so that each chain can follow the clock
# arrivals, and timing is repaired on the stitched design.
cts-tree: $(BUILD)/cts/tree.odb

$(STAMPS)/cts-tree: $(BUILD)/place/detail.odb FORCE
	@flow/stamp.sh $@ $(COMMON) $< flow/cts.tcl flow/port_clocks.tcl constraints/func.sdc

$(BUILD)/cts/tree.odb: $(STAMPS)/cts-tree
	$(call openroad_stage,cts,flow/cts.tcl,tree)

stitch: $(BUILD)/scan/stitched.odb

$(STAMPS)/stitch: $(BUILD)/cts/tree.odb FORCE
	@flow/stamp.sh $@ $(COMMON) $< flow/scan_stitch.tcl constraints/func.sdc constraints/shift.sdc

$(BUILD)/scan/stitched.odb: $(STAMPS)/stitch
	$(call openroad_stage,scan,flow/scan_stitch.tcl,stitch)

cts: $(BUILD)/cts/cts.odb

$(STAMPS)/cts: $(BUILD)/scan/stitched.odb FORCE
	@flow/stamp.sh $@ $(COMMON) $< flow/cts_repair.tcl constraints/func.sdc constraints/shift.sdc

$(BUILD)/cts/cts.odb: $(STAMPS)/cts
	$(call openroad_stage,cts,flow/cts_repair.tcl,repair)

# Routing
route-global: $(BUILD)/route/global.odb

$(STAMPS)/route-global: $(BUILD)/cts/cts.odb FORCE
	@flow/stamp.sh $@ $(COMMON) $< flow/route_global.tcl flow/rc_neighbours.tcl constraints/func.sdc

$(BUILD)/route/global.odb: $(STAMPS)/route-global
	$(call openroad_stage,route,flow/route_global.tcl,global)

route-detail: $(BUILD)/route/detail.odb

$(STAMPS)/route-detail: $(BUILD)/route/global.odb FORCE
	@flow/stamp.sh $@ $(COMMON) $< flow/route_detail.tcl

$(BUILD)/route/detail.odb: $(STAMPS)/route-detail
	$(call openroad_stage,route,flow/route_detail.tcl,detail)

# Repair on the routed design
# Setup and hold are repaired on extracted wires by threshold-voltage swaps only, which keep every
# wire.
route-eco: $(BUILD)/route/eco.odb

$(STAMPS)/route-eco: $(BUILD)/route/detail.odb FORCE
	@flow/stamp.sh $@ $(COMMON) $< flow/route_eco.tcl flow/route_eco_apply.tcl constraints/func.sdc

$(BUILD)/route/eco.odb: $(STAMPS)/route-eco
	$(call openroad_stage,route,flow/route_eco.tcl,eco)
	$(call openroad_stage,route,flow/route_eco_apply.tcl,eco_apply)

# Patch on the routed design
# Slew, setup and hold that the swaps leave are repaired with buffers and sizing; only the nets
# that the repair changed are routed again, globally and then in detail from every other net's
# wires, in attempts (flow/route_patch_route.sh).
route-patch: $(BUILD)/route/patched.odb

$(STAMPS)/route-patch: $(BUILD)/route/eco.odb FORCE
	@flow/stamp.sh $@ $(COMMON) $< flow/route_patch.tcl flow/route_patch_route.tcl flow/route_patch_route.sh \
	    constraints/func.sdc

$(BUILD)/route/patched.odb: $(STAMPS)/route-patch
	$(call openroad_stage,route,flow/route_patch.tcl,patch)
	@flow/route_patch_route.sh $(BUILD)/route $(OPENROAD)

# Repeaters on the patched design
# Long wires on the worst paths of endpoints near or below zero slack get repeaters, judged on the
# extracted wires of every other net, and only the nets that the repeaters change are routed again,
# as in the patch (flow/route_mend.tcl).
route-mend: $(BUILD)/route/mended.odb

$(STAMPS)/route-mend: $(BUILD)/route/patched.odb FORCE
	@flow/stamp.sh $@ $(COMMON) $< flow/route_mend.tcl flow/route_patch_route.tcl flow/route_patch_route.sh \
	    constraints/func.sdc

$(BUILD)/route/mended.odb: $(STAMPS)/route-mend
	$(call openroad_stage,route,flow/route_mend.tcl,mend)
	@PATCH_STAGE=mend flow/route_patch_route.sh $(BUILD)/route $(OPENROAD)

# Second patch on the patched design (a trial stage, not on the way to the final database)
# The same repair again, now on the first patch's extracted wires, which its placement estimate
# misjudged (run r35: 6 pins over the slew limit on one net that the patch split, and -5.3 ps).
# A repair that changes no net writes the patched database again without a route. It cost setup
# once routed (run r36: -17.4 ps from -5.3 ps; trial t39, without twin moves: -13.9 ps), so the
# final database is made from the repeaters' database.
route-repatch: $(BUILD)/route/repatched.odb

$(STAMPS)/route-repatch: $(BUILD)/route/patched.odb FORCE
	@flow/stamp.sh $@ $(COMMON) $< flow/route_patch.tcl flow/route_patch_route.tcl flow/route_patch_route.sh \
	    constraints/func.sdc

$(BUILD)/route/repatched.odb: $(STAMPS)/route-repatch
	$(call openroad_stage,route,flow/route_patch.tcl,repatch,PATCH_INPUT=patched PATCH_STAGE=repatch)
	@PATCH_STAGE=repatch flow/route_patch_route.sh $(BUILD)/route $(OPENROAD)

# Swaps on the patched design
# The swap stage runs again on the patched route, whose detailed route moves wires (run r32:
# -2.2 ps setup and -0.6 ps hold extracted after the patch).
route-trim: $(BUILD)/route/trimmed.odb

$(STAMPS)/route-trim: $(BUILD)/route/mended.odb FORCE
	@flow/stamp.sh $@ $(COMMON) $< flow/route_eco.tcl flow/route_eco_apply.tcl constraints/func.sdc

$(BUILD)/route/trimmed.odb: $(STAMPS)/route-trim
	$(call openroad_stage,route,flow/route_eco.tcl,trim,ECO_INPUT=mended ECO_OUTPUT=trimmed)
	$(call openroad_stage,route,flow/route_eco_apply.tcl,trim_apply,ECO_INPUT=mended ECO_OUTPUT=trimmed)

# Buffered repair on the routed design (a trial stage, not on the way to the final database)
# Slew, capacitance, setup and hold are repaired with buffers and sizing, and the block is routed
# again along its guides. On runs r26 and t28 it cost setup (-88.3 ps after the swaps, -235.4 ps
# after the stage), so the final database is made from the swap stage's database.
route-buffer: $(BUILD)/route/buffered.odb

$(STAMPS)/route-buffer: $(BUILD)/route/eco.odb FORCE
	@flow/stamp.sh $@ $(COMMON) $< flow/route_buffer.tcl constraints/func.sdc

$(BUILD)/route/buffered.odb: $(STAMPS)/route-buffer
	$(call openroad_stage,route,flow/route_buffer.tcl,buffer)

# Fill, final database and GDS
final: $(BUILD)/final/final.odb

$(STAMPS)/final: $(BUILD)/route/trimmed.odb FORCE
	@flow/stamp.sh $@ $(COMMON) $< flow/finish.tcl

$(BUILD)/final/final.odb: $(STAMPS)/final
	$(call openroad_stage,final,flow/finish.tcl,finish)

CELL_GDS = $(sort $(wildcard $(KIT)/gds/asap7sc7p5t_28_*_220121a.gds))

gds: $(BUILD)/final/final.gds

$(STAMPS)/gds: $(BUILD)/final/final.odb FORCE
	@flow/stamp.sh $@ $(STAMPS)/final flow/stream.py $(KIT)/KLayout/asap7.lyt $(CELL_GDS)

$(BUILD)/final/final.gds: $(STAMPS)/gds
	@echo "== gds: flow/stream.py"
	@set -o pipefail; KIT=$(KIT) RUN_DIR=$(BUILD) TOP=$(DESIGN) \
	    LEFS="$$(tclsh <<< 'source $(BUILD)/tech/tech.tcl; puts [concat $$tech(tech_lef) $$tech(cell_lefs) $$tech(macro_lefs)]')" \
	    CELL_GDS="$(CELL_GDS)" klayout -zz -r flow/stream.py 2>&1 | tee $(BUILD)/final/stream.log | grep -E '^stream: (wrote|ERROR)'

# Hand-off views
# Each corner's Liberty is written in a session of its own, since a session with several corners
# loaded gives the fast view the slow clock-to-output. The sessions after the extraction do not
# depend on each other and run side by side under make -j.
VIEWS        := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
VIEW_LIBERTY := $(addprefix views-liberty-,$(VIEW_CORNERS))
VIEW_SDC     := $(addprefix views-sdc-,$(VIEW_MODES))

.PHONY: views-abstract views-parasitics $(VIEW_LIBERTY) $(VIEW_SDC)

views: gds views-abstract $(VIEW_LIBERTY) $(VIEW_SDC)

views-abstract: $(BUILD)/final/final.odb
	$(call openroad_stage,views,flow/views.tcl,abstract,VIEW=abstract CORNERS=SS)

views-parasitics: $(BUILD)/final/final.odb
	$(call openroad_stage,views,flow/views.tcl,parasitics,VIEW=parasitics CORNERS=SS VIEW_CORNERS="$(VIEW_CORNERS)")

$(VIEW_LIBERTY): views-liberty-%: views-parasitics
	$(call openroad_stage,views,flow/views.tcl,liberty_$*,VIEW=liberty CORNERS=$*)

$(VIEW_SDC): views-sdc-%: views-parasitics
	$(call openroad_stage,views,flow/views.tcl,sdc_$*,VIEW=sdc MODE=$* CORNERS=SS)

# Read the views back
# The abstract and each corner's model go into a top of two blocks, and the netlist with each
# mode's constraints and each corner's parasitics into sta, as the level above reads them.
VIEW_READ   := $(BUILD)/views/read
VIEW_TOP    := $(addprefix views-top-,$(VIEW_CORNERS))
VIEW_TIMING := $(foreach mode,$(VIEW_MODES),$(addprefix views-timing-$(mode)-,$(VIEW_CORNERS)))

.PHONY: views-read $(VIEW_TOP) $(VIEW_TIMING)

views-read: $(VIEW_TOP) $(VIEW_TIMING)

$(VIEW_TOP): views-top-%:
	@mkdir -p $(VIEW_READ)/top_$*
	@echo "== views-top: $*"
	@set -o pipefail; VIEWS=$(VIEWS) VIEW_CORNER=$* VIEW_OUT=$(VIEW_READ)/top_$* $(OPENROAD) scripts/views_top.tcl 2>&1 | \
	    tee $(VIEW_READ)/top_$*.log | grep -E '^views-top: ' || \
	    { grep -q '^views-top: FAIL' $(VIEW_READ)/top_$*.log || echo "views-top: FAIL the session stopped, see $(VIEW_READ)/top_$*.log"; exit 1; }

$(VIEW_TIMING): views-timing-%:
	@mkdir -p $(VIEW_READ)/timing_$*
	@echo "== views-timing: $*"
	@set -o pipefail; VIEWS=$(VIEWS) VIEW_MODE=$(word 1,$(subst -, ,$*)) VIEW_CORNER=$(word 2,$(subst -, ,$*)) \
	    VIEW_OUT=$(VIEW_READ)/timing_$* sta -no_init -exit scripts/views_timing.tcl 2>&1 | \
	    tee $(VIEW_READ)/timing_$*.log | grep -E '^views-timing: ' || \
	    { grep -q '^views-timing: FAIL' $(VIEW_READ)/timing_$*.log || echo "views-timing: FAIL the session stopped, see $(VIEW_READ)/timing_$*.log"; exit 1; }

# Layout picture
# The pictures under runs/ are copies of this file. The tool draws cells only at 1,200 pixels
# and more, so the picture is drawn there and scaled down.
PICTURE_DB ?= $(BUILD)/final/final.odb

picture:
	@mkdir -p $(BUILD)/final
	@QT_QPA_PLATFORM=offscreen PICTURE_DB=$(PICTURE_DB) PICTURE=$(BUILD)/final/layout.png \
	    $(OPENROAD) flow/picture.tcl > $(BUILD)/final/picture.log 2>&1 || { tail -5 $(BUILD)/final/picture.log; exit 1; }
	@convert $(BUILD)/final/layout.png -resize 800x -colors 32 $(BUILD)/final/layout.png
	@grep '^picture:' $(BUILD)/final/picture.log

# Whole sign-off
# Every stage to the GDS and the views, then the command and the project's own checks. The three
# parts need only the GDS and run side by side under make -j3; each runs even when another fails
# (make -k), and the target fails if any of them did. SIGNOFF_ARGS=--record also writes
# runs/signoff.csv.
signoff: views signoff-run signoff-checks

signoff-run: gds
	@mkdir -p $(BUILD)/check
	@echo "== signoff: signoff/$(DESIGN).toml on $(BUILD)"
	@set -o pipefail; signoff run signoff/$(DESIGN).toml -D run=$(RUN) -j $(NUM_THREADS) --out $(BUILD)/signoff $(SIGNOFF_ARGS) 2>&1 | \
	    tee $(BUILD)/check/signoff.log | tail -60

signoff-checks: gds
	@$(MAKE) --no-print-directory -k checks check-floorplan RUN=$(RUN) CHECK_DB=$(BUILD)/final/final.odb

# Checks for CI
# ci-flow stops after global placement and holds the result to the flow's rules and targets.
ci-flow: check-flow check-floorplan

.PHONY: check-flow-func check-flow-shift ci-function-lane ci-early ci-placed

check-flow: check-flow-func check-flow-shift

check-flow-func check-flow-shift: check-flow-%: $(BUILD)/place/global.odb
	$(call openroad_stage,check,scripts/check_flow.tcl,flow_$*,MODE=$*)

CHECK_DB ?= $(BUILD)/place/global.odb

check-floorplan: $(CHECK_DB)
	@mkdir -p $(BUILD)/check
	@echo "== check-floorplan: $(CHECK_DB)"
	@set -o pipefail; CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | \
	    tee $(BUILD)/check/floorplan.log | grep -E '^check'

# Show that the floorplan check fails on a bad floorplan
check-floorplan-bad: $(BUILD)/tech/tech.tcl
	@mkdir -p $(BUILD)/check
	@echo "== check-floorplan-bad: tests/cases/bad_floorplan.def must fail"
	@CHECK_DEF=tests/cases/bad_floorplan.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check/bad.log 2>&1; \
	    status=$$?; grep -E '^check' $(BUILD)/check/bad.log; \
	    if [ $$status -eq 0 ]; then echo "== the check passed a bad floorplan"; exit 1; fi; \
	    grep -q '^check: FAIL' $(BUILD)/check/bad.log || { echo "== the check broke instead of failing"; exit 1; }; \
	    echo "== the check failed as it must"

# Early sign-off on a placed database
EARLY_DB    ?= $(BUILD)/place/global.odb
EARLY_CORES ?= $(NUM_THREADS)

early: $(EARLY_DB)
	@mkdir -p $(BUILD)/check
	@echo "== early: $(EARLY_DB)"
	@set -o pipefail; signoff run signoff/$(DESIGN).toml -j $(EARLY_CORES) --out $(BUILD)/early --early $(EARLY_DB) 2>&1 | tee $(BUILD)/check/early.log | tail -40

# Function checks of the RTL and testbench
FUNCTION_CORES ?= $(NUM_THREADS)

ci-function:
	@mkdir -p $(BUILD)/check
	@echo "== ci-function: lock, design, bench, coverage, mutants"
	@set -o pipefail; signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants \
	    -j $(FUNCTION_CORES) --out $(BUILD)/ci-function 2>&1 | tee $(BUILD)/check/ci-function.log | tail -40

# Everything CI runs
# With CI_JOBS at 2 the parts run in two lanes. The function checks and then the checks on bad
# inputs run beside the flow. Once the database is placed, the early sign-off runs beside the
# other checks of the placed database, which run in turn; it waits for the function checks too,
# so that FUNCTION_CORES and EARLY_CORES are never in use at once. With CI_JOBS at 1 the parts
# run in turn.
CI_JOBS  ?= 1
CI_PARTS := ci-function-lane ci-early ci-placed

ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target $(CI_PARTS)

# Run the function checks, then the checks on bad inputs
# The technology set-up comes first, since these checks run in makes of their own, which would
# otherwise write it at the same time as this one.
ci-function-lane: | $(BUILD)/tech/tech.tcl
	@$(MAKE) --no-print-directory ci-function
	@$(MAKE) --no-print-directory -j 1 fourstate-rtl fourstate-bad check-floorplan-bad scan-shift-bad slvt-share-bad clock-check-bad

# Run the early sign-off once the database is placed and the function checks are done
ci-early: $(BUILD)/place/global.odb | ci-function-lane
	@$(MAKE) --no-print-directory early

# Check the placed database and simulate the synthesized netlist
ci-placed: $(BUILD)/place/global.odb
	@$(MAKE) --no-print-directory -j 1 ci-flow check-flow-bad fourstate-netlist

clean:
	rm -rf $(BUILD)

FORCE:
