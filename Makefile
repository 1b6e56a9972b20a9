# ============================================================================
# Makefile    flow and checks of spi4rx
# ============================================================================

SHELL       := /bin/bash
MAKEFLAGS   += --no-print-directory
.SHELLFLAGS := -o pipefail -c

DEPTH       ?= 8
NUM_THREADS ?= 8
RTL_FILES   ?= rtl/spi4rx_pkg.sv $(filter-out rtl/spi4rx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export DEPTH NUM_THREADS RTL_FILES

BUILD    ?= build/spi4rx
export BUILD
LOGS     := $(BUILD)/logs
OPENROAD := openroad -exit -no_init
SRAM     := sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS    := $(BUILD)/views/$(SRAM).lef $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib
SDC      := constraints/func.sdc constraints/shift.sdc constraints/spi4rx.sdc
PLACED   ?= $(BUILD)/4_place.odb

# Runs a stage's tool with its log, and records the stage's time
define stage
	@mkdir -p $(LOGS) $(BUILD)/reports
	@start=$$(date +%s); $(1) 2>&1 | tee $(LOGS)/$(2).log > /dev/null \
	    || { tail -20 $(LOGS)/$(2).log; exit 1; }; \
	    echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/reports/runtime.txt
endef

.PHONY: synth floorplan pdn global place picture early check-floorplan check-floorplan-fails \
        cts check-clocks check-clocks-fails route finish ci model bench always

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
global:    $(BUILD)/4_1_global.odb
place:     $(BUILD)/reports/4_place_timing_func.txt $(BUILD)/reports/4_place_timing_shift.txt

$(VIEWS) &: flow/views.tcl
	tclsh flow/views.tcl

# Synthesis runs again when DEPTH differs from the last run's
$(BUILD)/depth: always
	@mkdir -p $(BUILD)
	@echo $(DEPTH) | cmp -s - $@ || echo $(DEPTH) > $@

$(BUILD)/1_synth.v: $(RTL_FILES) $(VIEWS) $(BUILD)/depth flow/synth.tcl flow/settings.tcl
	$(call stage,yosys -c flow/synth.tcl,1_synth)
	@cat $(BUILD)/reports/synth_cells.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl flow/settings.tcl flow/procedures.tcl
	$(call stage,$(OPENROAD) flow/floorplan.tcl,2_floorplan)
	@cat $(BUILD)/reports/floorplan.txt

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl flow/settings.tcl
	$(call stage,$(OPENROAD) flow/pdn.tcl,3_pdn)

$(BUILD)/4_1_global.odb: $(BUILD)/3_pdn.odb flow/global_place.tcl $(SDC) flow/settings.tcl flow/procedures.tcl
	$(call stage,$(OPENROAD) flow/global_place.tcl,4_1_global)
	@cat $(BUILD)/reports/scan_chains.txt

$(BUILD)/4_place.odb: $(BUILD)/4_1_global.odb flow/detail_place.tcl $(SDC) flow/settings.tcl flow/procedures.tcl
	$(call stage,$(OPENROAD) flow/detail_place.tcl,4_place)

$(BUILD)/reports/4_place_timing_%.txt: $(BUILD)/4_place.odb flow/report.tcl $(SDC) flow/settings.tcl flow/procedures.tcl
	$(call stage,MODE=$* STAGE=4_place $(OPENROAD) flow/report.tcl,4_place_timing_$*)
	@cat $@

# Layout picture of the placed design, coloured by unit
picture: $(BUILD)/4_place.odb flow/picture.tcl flow/picture.py
	DESIGN_DB=$(BUILD)/4_place.odb PICTURE_DATA=$(BUILD)/reports/picture.txt $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	python3 flow/picture.py $(BUILD)/reports/picture.txt $(BUILD)/reports/placed.png

cts:       $(BUILD)/reports/5_cts_timing_func.txt $(BUILD)/reports/5_cts_timing_shift.txt

$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb flow/cts.tcl $(SDC) flow/settings.tcl flow/procedures.tcl
	$(call stage,$(OPENROAD) flow/cts.tcl,5_cts)

$(BUILD)/reports/5_cts_timing_%.txt: $(BUILD)/5_cts.odb flow/report_cts.tcl $(SDC) flow/settings.tcl flow/procedures.tcl
	$(call stage,MODE=$* $(OPENROAD) flow/report_cts.tcl,5_cts_timing_$*)
	@cat $@

route finish:
	@echo "$@: not implemented yet"; exit 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Murphi models, outside CI
model:
	$(MAKE) -C model model

# Testbench on the RTL
bench:
	signoff run signoff/spi4rx.toml --only design,bench --out build/bench

early: $(PLACED)
	signoff run signoff/spi4rx.toml --early $(PLACED)

check-floorplan: $(PLACED)
	DESIGN_DB=$(PLACED) $(OPENROAD) flow/check_floorplan.tcl

# A settings file that turns the bottom macros over must fail the check
check-floorplan-fails: $(PLACED)
	@mkdir -p $(BUILD)/bad
	sed 's/^set macro_orients .*/set macro_orients {MX MX R0}/' flow/settings.tcl > $(BUILD)/bad/settings.tcl
	! DESIGN_DB=$(PLACED) SETTINGS=$(BUILD)/bad/settings.tcl $(OPENROAD) flow/check_floorplan.tcl \
	    > $(BUILD)/bad/check_floorplan.log 2>&1
	grep -q "^FAIL  orientation" $(BUILD)/bad/check_floorplan.log
	@echo "check-floorplan-fails: the check failed on the bad settings, as it must"

# Clock figures of the built tree, one corner a session
CHECKED ?= $(BUILD)/5_cts.odb
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

check-clocks: $(CHECKED)
	@mkdir -p $(LOGS)
	@failed=0; for corner in $(CORNERS); do \
	    DESIGN_DB=$(CHECKED) CORNER=$$corner $(OPENROAD) flow/check_clocks.tcl > $(LOGS)/check_clocks_$$corner.log 2>&1 \
	        || failed=$$((failed + 1)); \
	    grep -E "^(pass|FAIL) |^check_clocks|^Error" $(LOGS)/check_clocks_$$corner.log; \
	done; test $$failed -eq 0

# A gated share limit above the design's must fail the check
check-clocks-fails: $(CHECKED)
	@mkdir -p $(BUILD)/bad
	! DESIGN_DB=$(CHECKED) MIN_GATED_SHARE=0.99 $(OPENROAD) flow/check_clocks.tcl \
	    > $(BUILD)/bad/check_clocks.log 2>&1
	grep -q "^FAIL  gated_share" $(BUILD)/bad/check_clocks.log
	@echo "check-clocks-fails: the check failed on a 99% gated share, as it must"

.PHONY: four-state four-state-fails scan-shift scan-shift-fails

# Unknown control outputs after reset, RTL in Icarus
four-state:
	bash flow/four_state.sh

# A skid buffer count without its reset must fail the check
four-state-fails:
	@rm -rf build/checks/bad_rtl && mkdir -p build/checks/bad_rtl
	cp rtl/*.sv build/checks/bad_rtl/
	sed -i "/^      count    <= '0;$$/d" build/checks/bad_rtl/spi4rx_sched_skid.sv
	! cmp -s rtl/spi4rx_sched_skid.sv build/checks/bad_rtl/spi4rx_sched_skid.sv
	! RTL_DIR=build/checks/bad_rtl OUT=build/checks/four_state_bad bash flow/four_state.sh \
	    > build/checks/four_state_bad.log 2>&1
	grep -q "^unknown egr_valid" build/checks/four_state_bad.log
	@echo "four-state-fails: the check failed on the RTL without the reset, as it must"

# Scan shift through every chain of the netlist. The database is no
# prerequisite, so that a newer RTL never starts the flow from here.
SCAN_DB ?= $(BUILD)/5_cts.odb

scan-shift:
	DESIGN_DB=$(SCAN_DB) bash flow/scan_shift.sh

# Chain 5 one flop longer than stitched must fail, and only that chain. The
# resets are tied so that the other seven shift.
scan-shift-fails:
	@mkdir -p build/checks/bad
	awk '$$2 == 5 { $$4 = $$4 + 1 } { print }' $(BUILD)/reports/scan_chains.txt > build/checks/bad/scan_chains.txt
	! DESIGN_DB=$(SCAN_DB) CHAINS=build/checks/bad/scan_chains.txt RESET_TIE=1 OUT=build/checks/scan_shift_bad \
	    bash flow/scan_shift.sh > build/checks/scan_shift_bad.log 2>&1
	grep -q "^FAIL  chain 5 " build/checks/scan_shift_bad.log
	grep -q "^scan_shift: FAIL 1 of 8 chains" build/checks/scan_shift_bad.log
	@echo "scan-shift-fails: the check failed on chain 5 one flop too long, as it must"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_STEPS := "signoff run signoff/spi4rx.toml --only lock,design,bench,mutants" \
            "$(MAKE) global" \
            "$(MAKE) early PLACED=$(BUILD)/4_1_global.odb" \
            "$(MAKE) check-floorplan PLACED=$(BUILD)/4_1_global.odb" \
            "$(MAKE) check-floorplan-fails PLACED=$(BUILD)/4_1_global.odb"

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if eval "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
