# Fetlar-QFP checks beyond sign-off

CHECKS ?= $(BUILD)/checks

# Stage outputs
PLACE_DB      ?= $(BUILD)/place/detail.odb
CTS_DB        ?= $(BUILD)/cts/cts.odb
GROUTE_DB     ?= $(BUILD)/route/global.odb
ROUTE_DB      ?= $(BUILD)/route/detail.odb
FINAL_DB      ?= $(BUILD)/final/final.odb
FINAL_NETLIST ?= $(BUILD)/final/final.v
SYNTH_NETLIST ?= $(BUILD)/synth/netlist.v

# Inputs of each check
SCAN_NETLIST ?= $(FINAL_NETLIST)
SLVT_DB      ?= $(FINAL_DB)
CLOCK_DB     ?= $(FINAL_DB)
CLOCK_SDC    ?= constraints/func.sdc
CLOCK_CORNERS ?= SS FF
RC_DB        ?= $(ROUTE_DB)
RC_LAYERS    ?= $(BUILD)/tech/rc.tcl
RC_FILL      ?= $(BUILD)/tech/rc_fill.tcl
MARGIN_SDC   ?= constraints/func.sdc
MARGIN_SETTINGS ?= flow/settings.tcl
MARGIN_FINAL_DB ?= $(FINAL_DB)
MARGIN_STAGES   ?= place cts global_route
MARGIN_DB_place        ?= $(PLACE_DB)
MARGIN_DB_cts          ?= $(CTS_DB)
MARGIN_DB_global_route ?= $(GROUTE_DB)
MARGIN_KEY_place        ?= place(setup_margin)
MARGIN_KEY_cts          ?= cts(setup_margin)
MARGIN_KEY_global_route ?= route(setup_margin)
FOURSTATE_NETLIST ?= $(SYNTH_NETLIST)

CELL_VERILOG = $(KIT)/verilog/stdcell
SRAM_MODELS  = $(sort $(wildcard models/fakeram*.v))
REPORT_LINES = ^([a-z-]+: |Error|\[ERROR)

.PHONY: checks checks-bad scan-shift scan-shift-bad slvt-share slvt-share-bad clock-check clock-check-bad \
        rc-correlation rc-correlation-bad stage-margins stage-margins-bad fourstate fourstate-rtl \
        fourstate-netlist fourstate-bad check-flow-bad

checks: scan-shift slvt-share clock-check rc-correlation stage-margins fourstate

checks-bad: check-flow-bad scan-shift-bad slvt-share-bad clock-check-bad rc-correlation-bad stage-margins-bad fourstate-bad

# Run one OpenROAD check with its log
# A session that stops before its verdict gets a FAIL line of its own.
# $(1) check, $(2) log, $(3) script, $(4) environment
define openroad_run
set -o pipefail; $(4) $(OPENROAD) $(3) 2>&1 | tee $(2) | grep -E '$(REPORT_LINES)' || \
    { grep -q '^$(1): FAIL' $(2) || echo "$(1): FAIL the check stopped, see $(2)"; false; }
endef

# Run a check on a bad input, which must fail
# The check must judge the input and fail on it: a check that stopped, for a missing database say,
# fails too, but proves nothing.
# $(1) target, $(2) variables, $(3) the failure line it must print
define expect_failure
	@mkdir -p $(CHECKS)/bad
	@echo "== $(1) with $(2) must fail"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(2) > $(CHECKS)/bad/$(1).log 2>&1; \
	    status=$$?; grep -iE '^$(firstword $(subst -, ,$(1)))' $(CHECKS)/bad/$(1).log | tail -12; \
	    if [ $$status -eq 0 ]; then echo "== $(1) passed a bad input"; exit 1; fi; \
	    grep -q '^$(3)' $(CHECKS)/bad/$(1).log || { echo "== $(1) broke instead of failing"; exit 1; }; \
	    ! grep -q '^$(1): FAIL the check stopped' $(CHECKS)/bad/$(1).log || { echo "== $(1) stopped instead of judging"; exit 1; }; \
	    echo "== $(1) failed as it must"
endef

# Scan shift
# The trace writes the chain table. Cell models for the simulation come from the slow Liberty of
# every Vt, written out by Yosys, which leaves out the clock gates: each gate master in the netlist
# gets the project's own model under its name, since the tree stage and repair change masters.
SCAN_DIR = $(CHECKS)/scan

scan-shift: $(BUILD)/tech/tech.tcl
	@echo "== scan-shift: $(SCAN_NETLIST)"
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@$(call openroad_run,scan-shift,$(SCAN_DIR)/trace.log,scripts/scan_chains.tcl,SCAN_NETLIST=$(SCAN_NETLIST) SCAN_TOP=$(DESIGN) SCAN_OUT=$(SCAN_DIR))
	@echo "scan-shift: writing cell models"
	@yosys -q -l $(SCAN_DIR)/cells.log -p "$(foreach lib,$(sort $(wildcard $(BUILD)/tech/lib/SS/*/*.lib*)),read_liberty -overwrite -ignore_miss_func $(lib);) write_verilog -noattr $(SCAN_DIR)/cells.v" || \
	    { echo "scan-shift: FAIL no cell models, see $(SCAN_DIR)/cells.log"; exit 1; }
	@echo "scan-shift: writing clock gate models"
	@grep -ohE '\bICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' $(SCAN_NETLIST) | sort -u | \
	    while read master; do sed "s/ICGx1_ASAP7_75t_R/$$master/g" models/ICGx1_ASAP7_75t_R.v; done > $(SCAN_DIR)/gates.v
	@echo "scan-shift: compiling"
	@. $(SCAN_DIR)/chains.sh && iverilog -g2012 -o $(SCAN_DIR)/scan_shift.vvp \
	    -P scan_shift_tb.CHAINS=$$SCAN_CHAIN_COUNT -P scan_shift_tb.LONGEST=$$SCAN_LONGEST \
	    tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(SCAN_DIR)/cells.v $(SCAN_DIR)/physical.v $(SCAN_DIR)/gates.v $(SRAM_MODELS) \
	    > $(SCAN_DIR)/compile.log 2>&1 || { tail -20 $(SCAN_DIR)/compile.log; echo "scan-shift: FAIL the netlist does not compile"; exit 1; }
	@echo "scan-shift: simulating"
	@timeout 3600 vvp -n $(SCAN_DIR)/scan_shift.vvp +chains=$(SCAN_DIR)/chains.hex 2>&1 | \
	    tee $(SCAN_DIR)/simulate.log | grep -E '^scan-shift: ' || true
	@grep -q '^scan-shift: PASS' $(SCAN_DIR)/simulate.log || \
	    { grep -q '^scan-shift: FAIL' $(SCAN_DIR)/simulate.log || echo "scan-shift: FAIL the simulation stopped, see $(SCAN_DIR)/simulate.log"; exit 1; }

# Show that a broken link and a flop held out of shift both fail
scan-shift-bad:
	$(call expect_failure,scan-shift,SCAN_NETLIST=tests/cases/scan_broken_link.v CHECKS=$(CHECKS)/bad/link,scan-shift: FAIL)
	$(call expect_failure,scan-shift,SCAN_NETLIST=tests/cases/scan_held_flop.v CHECKS=$(CHECKS)/bad/held,scan-shift: FAIL)

# SLVT share
slvt-share: $(BUILD)/tech/tech.tcl
	@echo "== slvt-share: $(SLVT_DB)"
	@mkdir -p $(CHECKS)
	@$(call openroad_run,slvt-share,$(CHECKS)/slvt_share.log,scripts/slvt_share.tcl,SLVT_DB=$(SLVT_DB))

slvt-share-bad:
	$(call expect_failure,slvt-share,SLVT_DB=tests/cases/slvt_heavy.def,slvt-share: FAIL)

# Clock skew and insertion delay, one session a corner
clock-check: $(BUILD)/tech/tech.tcl
	@echo "== clock-check: $(CLOCK_DB)"
	@mkdir -p $(CHECKS)
	@status=0; $(foreach corner,$(CLOCK_CORNERS),\
	    $(call openroad_run,clock-check,$(CHECKS)/clock_$(corner).log,scripts/clock_check.tcl,CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$(corner) CLOCK_SDC=$(CLOCK_SDC)) || status=1;) \
	    exit $$status

clock-check-bad:
	$(call expect_failure,clock-check,CLOCK_DB=tests/cases/clock_late_port.def CLOCK_SDC=tests/cases/clock_late_port.sdc,clock-check: FAIL)

# Global-route against extracted capacitance
rc-correlation: $(BUILD)/tech/tech.tcl
	@echo "== rc-correlation: $(RC_DB)"
	@mkdir -p $(CHECKS)/rc
	@$(call openroad_run,rc-correlation,$(CHECKS)/rc/rc_correlation.log,scripts/rc_correlation.tcl,RC_DB=$(RC_DB) RC_LAYERS=$(RC_LAYERS) RC_FILL=$(RC_FILL) RC_OUT=$(CHECKS)/rc)

# Show that doubled unit capacitance and doubled fill factors both fail
rc-correlation-bad:
	$(call expect_failure,rc-correlation,RC_LAYERS=tests/cases/rc_doubled.tcl CHECKS=$(CHECKS)/bad/layers,rc-correlation: FAIL)
	$(call expect_failure,rc-correlation,RC_FILL=tests/cases/rc_fill_doubled.tcl CHECKS=$(CHECKS)/bad/fill,rc-correlation: FAIL)

# Stage margins against extracted slack
# The extracted design's worst endpoints come first, then each stage is held to them.
MARGIN_ENVIRONMENT = MARGIN_SETTINGS=$(MARGIN_SETTINGS) MARGIN_SDC=$(MARGIN_SDC) MARGIN_OUT=$(CHECKS)/margins

stage-margins: $(BUILD)/tech/tech.tcl
	@echo "== stage-margins: $(MARGIN_FINAL_DB)"
	@mkdir -p $(CHECKS)/margins
	@$(call openroad_run,stage-margins,$(CHECKS)/margins/final.log,scripts/stage_margins.tcl,MARGIN_STAGE=final $(MARGIN_ENVIRONMENT) MARGIN_DB=$(MARGIN_FINAL_DB))
	@status=0; $(foreach stage,$(MARGIN_STAGES),\
	    $(call openroad_run,stage-margins,$(CHECKS)/margins/$(stage).log,scripts/stage_margins.tcl,MARGIN_STAGE=$(stage) $(MARGIN_ENVIRONMENT) MARGIN_DB=$(MARGIN_DB_$(stage)) MARGIN_KEY='$(MARGIN_KEY_$(stage))') || status=1;) \
	    exit $$status

stage-margins-bad:
	$(call expect_failure,stage-margins,MARGIN_SETTINGS=tests/cases/margins_optimistic.tcl CHECKS=$(CHECKS)/bad,stage-margins: FAIL)

# Four-state reset check on RTL and on the synthesized netlist
# The kit ships cell Verilog for RVT only, so the LVT and SLVT models are renamed copies.
FOURSTATE_DIR = $(CHECKS)/fourstate
FOURSTATE_CELLS = $(wildcard $(CELL_VERILOG)/asap7sc7p5t_*_RVT_*.v)
FOURSTATE_ORDERS ?= together clk_first ring_first

# Run the bench once per power-up order, each with a log of its own
# $(1) view, $(2) time limit of a run in seconds, $(3) runs at once
define fourstate_orders
	@for order in $(FOURSTATE_ORDERS); do \
	    while [ $$(jobs -pr | wc -l) -ge $(3) ]; do wait -n; done; \
	    echo "fourstate-$(1): running order $$order"; \
	    { timeout $(2) stdbuf -oL vvp -n $(FOURSTATE_DIR)/$(1).vvp +order=$$order $(FOURSTATE_ARGS) 2>&1 | \
	          tee $(FOURSTATE_DIR)/$(1)_$$order.log | grep --line-buffered -iE '^fourstate'; \
	      [ $${PIPESTATUS[0]} -ne 124 ] || echo "fourstate $$order: timed out after $(2) s" | tee -a $(FOURSTATE_DIR)/$(1)_$$order.log; } & \
	done; \
	wait; \
	failed=; \
	for order in $(FOURSTATE_ORDERS); do \
	    log=$(FOURSTATE_DIR)/$(1)_$$order.log; \
	    grep -q "^FOURSTATE PASS $$order" $$log && continue; \
	    failed="$$failed $$order"; \
	    grep -q '^FOURSTATE FAIL' $$log || echo "FOURSTATE FAIL $$order: the simulation stopped, see $$log"; \
	done; \
	if [ -n "$$failed" ]; then echo "FOURSTATE FAIL $(1), orders failed:$$failed"; exit 1; fi; \
	echo "fourstate-$(1): every order passes"
endef

fourstate: fourstate-rtl fourstate-netlist

fourstate-rtl:
	@echo "== fourstate-rtl"
	@mkdir -p $(FOURSTATE_DIR)
	@echo "fourstate-rtl: compiling"
	@iverilog -g2012 -o $(FOURSTATE_DIR)/rtl.vvp tests/fourstate/fourstate_tb.sv $(RTL_FILES) models/ICGx1_ASAP7_75t_R.v $(SRAM_MODELS) \
	    > $(FOURSTATE_DIR)/rtl_compile.log 2>&1 || { cat $(FOURSTATE_DIR)/rtl_compile.log; echo "FOURSTATE FAIL RTL does not compile"; exit 1; }
	$(call fourstate_orders,rtl,600,1)

# The netlist runs take minutes each, so they run side by side.
fourstate-netlist:
	@echo "== fourstate-netlist: $(FOURSTATE_NETLIST)"
	@test -f $(FOURSTATE_NETLIST) || { echo "FOURSTATE FAIL no netlist at $(FOURSTATE_NETLIST)"; exit 1; }
	@mkdir -p $(FOURSTATE_DIR)/cells
	@for file in $(FOURSTATE_CELLS); do \
	    name=$$(basename $$file); cp $$file $(FOURSTATE_DIR)/cells/$$name; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(FOURSTATE_DIR)/cells/$${name/RVT/LVT}; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$file > $(FOURSTATE_DIR)/cells/$${name/RVT/SLVT}; \
	done
	@echo "fourstate-netlist: compiling"
	@iverilog -g2012 -o $(FOURSTATE_DIR)/netlist.vvp tests/fourstate/fourstate_tb.sv $(FOURSTATE_NETLIST) \
	    $(FOURSTATE_DIR)/cells/*.v $(SRAM_MODELS) > $(FOURSTATE_DIR)/netlist_compile.log 2>&1 || \
	    { tail -20 $(FOURSTATE_DIR)/netlist_compile.log; echo "FOURSTATE FAIL the netlist does not compile"; exit 1; }
	$(call fourstate_orders,netlist,1800,3)

# Show that the check fails when the resets are never applied
fourstate-bad:
	$(call expect_failure,fourstate-rtl,FOURSTATE_ARGS=+skip_reset=1 FOURSTATE_DIR=$(CHECKS)/bad/fourstate,FOURSTATE FAIL)

# Show that the flow check fails on bad constraints
# The bad files are the functional SDC with one constraint naming a port that does not exist, and
# with the output delays of tx_out left out, which leaves those endpoints unconstrained.
check-flow-bad: $(BUILD)/place/global.odb
	@mkdir -p $(CHECKS)/bad
	@sed '$$a set_false_path -to [get_ports no_such_port]' constraints/func.sdc > $(CHECKS)/bad/unmatched.sdc
	@grep -v 'tx_out' constraints/func.sdc > $(CHECKS)/bad/unconstrained.sdc
	@for sdc in unmatched unconstrained; do \
	    echo "== check_flow with $$sdc.sdc must fail"; \
	    CHECK_SDC=$(CHECKS)/bad/$$sdc.sdc MODE=func $(OPENROAD) scripts/check_flow.tcl > $(CHECKS)/bad/check_flow_$$sdc.log 2>&1; \
	    status=$$?; grep -E '^check_flow: (FAIL|pass)' $(CHECKS)/bad/check_flow_$$sdc.log | head -4; \
	    if [ $$status -eq 0 ]; then echo "== check_flow passed $$sdc.sdc"; exit 1; fi; \
	    grep -q '^check_flow: FAIL' $(CHECKS)/bad/check_flow_$$sdc.log || { echo "== check_flow broke instead of failing"; exit 1; }; \
	    echo "== check_flow failed as it must"; \
	done
