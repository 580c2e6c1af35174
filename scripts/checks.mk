# ============================================================================
# checks.mk
# Reset X check, Vt share and utilization targets
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
IRP_BUILD ?= build/irp
IRP_RTL   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD  ?= openroad
IVERILOG  ?= iverilog
VVP       ?= vvp
VERILATOR ?= verilator

export FLOW_HOME

CHECKS_BUILD   ?= build/checks
CHECK_DATABASE ?= $(IRP_BUILD)/3_place.odb
CHECK_NETLIST  ?= $(dir $(CHECK_DATABASE))1_synth.v

.PHONY: bench-random bench-random-bad xcheck xcheck-bad xcheck-route-bad vt-check vt-check-bad util-check util-check-bad

# ----------------------------------------------------------------------------
# Bench from random register values
# ----------------------------------------------------------------------------

BENCH_FILES    = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PLUSARGS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_STARTS   = 1,1 2,1 2,2 2,3
BENCH_RANDOM   = $(CHECKS_BUILD)/bench-random

# Builds the bench on the RTL files $(2) into folder $(1) with every variable
# left to the run, then runs each bench run from all ones and from three
# random starts. A run passes when its last line, the simulator's summary
# aside, is BENCH PASS and no assertion fails.
define bench_random_run
	@command -v $(VERILATOR) > /dev/null || { echo "FAIL  verilator not found"; exit 1; }
	@rm -rf $(1)/obj $(1)/runs && mkdir -p $(1)/runs
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	        -j $(NUM_THREADS) --timescale 1ns/1ps --top-module $$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])') \
	        --Mdir $(1)/obj -o bench tb/model/icg_cell.sv $(2) $(BENCH_FILES) > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; echo "FAIL  the bench did not build, see $(1)/build.log"; exit 1; }
	@failed=0; total=0; \
	for run in $(BENCH_PLUSARGS); do \
	    for start in $(BENCH_STARTS); do \
	        fill=$${start%,*}; seed=$${start#*,}; \
	        name="$${run//+/}_fill$${fill}_seed$${seed}"; \
	        log=$(1)/runs/$$name.log; total=$$((total + 1)); \
	        timeout 120 $(1)/obj/bench $${run//,/ } +verilator+rand+reset+$$fill +verilator+seed+$$seed +period_ns=1.0 \
	            > $$log 2>&1; \
	        if [ "$$(grep -v '^[[:space:]]*$$\|^- ' $$log | tail -1)" = "BENCH PASS" ] \
	                && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	            echo "pass  $$name"; \
	        else \
	            failed=$$((failed + 1)); \
	            echo "FAIL  $$name: $$(grep -m1 'BENCH FAIL\|%Error\|Assertion failed' $$log || tail -1 $$log)"; \
	        fi; \
	    done; \
	done; \
	echo "bench-random: $$failed of $$total runs failed"; \
	test $$total -gt 0 && test $$failed = 0
endef

bench-random:
	$(call bench_random_run,$(BENCH_RANDOM),$(IRP_RTL))

# With its reset flag set from the start, the list's assertions fire at the
# first clock edge of a start from all ones, so the check must fail on that
# copy.
bench-random-bad:
	@rm -rf $(BENCH_RANDOM)-bad && mkdir -p $(BENCH_RANDOM)-bad/rtl
	@cp $(IRP_RTL) $(BENCH_RANDOM)-bad/rtl/
	@sed -f tests/cases/no_reset_guard.sed $(filter %/irp_list.sv,$(IRP_RTL)) > $(BENCH_RANDOM)-bad/rtl/irp_list.sv
	@test "$$(diff $(filter %/irp_list.sv,$(IRP_RTL)) $(BENCH_RANDOM)-bad/rtl/irp_list.sv | grep -c '^<')" = 1 \
	    || { echo "FAIL  no_reset_guard.sed did not change exactly one line"; exit 1; }
	@if $(MAKE) --no-print-directory bench-random BENCH_RANDOM=$(BENCH_RANDOM)-bad \
	        IRP_RTL="$(addprefix $(BENCH_RANDOM)-bad/rtl/,$(notdir $(IRP_RTL)))" > $(BENCH_RANDOM)-bad/check.log 2>&1; then \
	    cat $(BENCH_RANDOM)-bad/check.log; echo "FAIL  the random-start bench passed the list armed before reset"; exit 1; \
	fi
	@grep -q "^FAIL  .*fill1.*irp_list.sv.*Assertion failed\|^FAIL  .*fill1.*Assertion failed.*irp_list" $(BENCH_RANDOM)-bad/check.log \
	    || { cat $(BENCH_RANDOM)-bad/check.log; echo "FAIL  the random-start bench missed the list assertion"; exit 1; }
	@grep "^FAIL\|^bench-random:" $(BENCH_RANDOM)-bad/check.log | head -5
	@echo "random-start bench failed on the list armed before reset as it must"

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

XCHECK_RTL    ?= $(IRP_RTL)
XCHECK_MODELS  = tb/model/irp_fault_pkg.sv tb/model/fakeregfile_128x64.sv tb/model/fakeram_256x128.sv
XCHECK_CELLS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_BAD     = $(CHECKS_BUILD)/xcheck-bad
XCHECK_ROUTE   = $(CHECKS_BUILD)/xcheck-route-bad

# Compiles and runs tb/irp_xcheck_tb.sv on the RTL files $(2) into folder $(1)
define xcheck_run
	@command -v $(IVERILOG) > /dev/null && command -v $(VVP) > /dev/null \
	    || { echo "FAIL  iverilog or vvp not found (Debian package iverilog)"; exit 1; }
	@mkdir -p $(1)
	@$(IVERILOG) -g2012 -o $(1)/irp_xcheck.vvp -s irp_xcheck_tb $(2) $(XCHECK_MODELS) \
	        tb/irp_xcheck_tb.sv $(XCHECK_CELLS) > $(1)/compile.log 2>&1 \
	    || { grep -v "^[^:]*:[0-9]*: sorry:\|warning:" $(1)/compile.log | head -40; \
	         echo "FAIL  iverilog could not compile the X check, see $(1)/compile.log"; exit 1; }
	@status=0; timeout 900 $(VVP) -n $(1)/irp_xcheck.vvp > $(1)/run.log 2>&1 || status=$$?; \
	    echo $$status > $(1)/status
endef

# A failed assertion of the RTL (an ERROR line of vvp) also fails the check
xcheck:
	$(call xcheck_run,$(CHECKS_BUILD)/xcheck,$(XCHECK_RTL))
	@cat $(CHECKS_BUILD)/xcheck/run.log
	@test "$$(cat $(CHECKS_BUILD)/xcheck/status)" = 0 && grep -q "^PASS" $(CHECKS_BUILD)/xcheck/run.log \
	    && ! grep -q "^FAIL\|^ERROR\|^FATAL" $(CHECKS_BUILD)/xcheck/run.log \
	    || { echo "FAIL  X check, see $(CHECKS_BUILD)/xcheck/run.log"; exit 1; }

# The sed script must remove exactly one reset line from the copy, and the
# check must then fail on lnk_crd_o after reset.
xcheck-bad:
	@rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD)/rtl
	@cp $(XCHECK_RTL) $(XCHECK_BAD)/rtl/
	@sed -f tests/cases/xcheck_no_reset.sed $(filter %/irp_link_rx.sv,$(XCHECK_RTL)) > $(XCHECK_BAD)/rtl/irp_link_rx.sv
	@test "$$(diff $(filter %/irp_link_rx.sv,$(XCHECK_RTL)) $(XCHECK_BAD)/rtl/irp_link_rx.sv | grep -c '^<')" = 1 \
	    || { echo "FAIL  xcheck_no_reset.sed did not remove exactly one line"; exit 1; }
	$(call xcheck_run,$(XCHECK_BAD),$(addprefix $(XCHECK_BAD)/rtl/,$(notdir $(XCHECK_RTL))))
	@if [ "$$(cat $(XCHECK_BAD)/status)" = 0 ]; then \
	    cat $(XCHECK_BAD)/run.log; echo "FAIL  X check passed an RTL with a register left without reset"; exit 1; \
	fi
	@grep -q "^UNKNOWN after reset.*lnk_crd_o" $(XCHECK_BAD)/run.log \
	    || { cat $(XCHECK_BAD)/run.log; echo "FAIL  X check missed the unknown lnk_crd_o"; exit 1; }
	@grep "^UNKNOWN\|^FAIL\|^xcheck:" $(XCHECK_BAD)/run.log
	@echo "X check failed on the RTL without the occupancy reset as it must"

# The sed script must change exactly one line of the scheduler, and the
# check must then fail on a body request whose port differs from its head's.
xcheck-route-bad:
	@rm -rf $(XCHECK_ROUTE) && mkdir -p $(XCHECK_ROUTE)/rtl
	@cp $(XCHECK_RTL) $(XCHECK_ROUTE)/rtl/
	@sed -f tests/cases/xcheck_body_route.sed $(filter %/irp_sel.sv,$(XCHECK_RTL)) > $(XCHECK_ROUTE)/rtl/irp_sel.sv
	@test "$$(diff $(filter %/irp_sel.sv,$(XCHECK_RTL)) $(XCHECK_ROUTE)/rtl/irp_sel.sv | grep -c '^<')" = 1 \
	    || { echo "FAIL  xcheck_body_route.sed did not change exactly one line"; exit 1; }
	$(call xcheck_run,$(XCHECK_ROUTE),$(addprefix $(XCHECK_ROUTE)/rtl/,$(notdir $(XCHECK_RTL))))
	@if [ "$$(cat $(XCHECK_ROUTE)/status)" = 0 ]; then \
	    cat $(XCHECK_ROUTE)/run.log; echo "FAIL  X check passed an RTL whose body flits leave their head's port"; exit 1; \
	fi
	@grep -q "^FAIL  body request of input VC .*its head port" $(XCHECK_ROUTE)/run.log \
	    || { cat $(XCHECK_ROUTE)/run.log; echo "FAIL  X check missed the body request on another port"; exit 1; }
	@grep "^UNKNOWN\|^FAIL\|^xcheck:" $(XCHECK_ROUTE)/run.log
	@echo "X check failed on the RTL whose body flits leave their head's port as it must"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

vt-check:
	CHECK_DB=$(CHECK_DATABASE) $(OPENROAD) -no_init -exit scripts/check_vt.tcl

# A copy with 40% of its cells swapped to SLVT must fail
vt-check-bad:
	@mkdir -p $(CHECKS_BUILD)/cases $(CHECKS_BUILD)/logs
	CHECK_DB=$(CHECK_DATABASE) CHECK_BAD_DB=$(CHECKS_BUILD)/cases/bad_vt.odb \
	    $(OPENROAD) -no_init -exit tests/cases/bad_vt.tcl > $(CHECKS_BUILD)/logs/bad_vt.log 2>&1 \
	    || { tail -20 $(CHECKS_BUILD)/logs/bad_vt.log; exit 1; }
	@if CHECK_DB=$(CHECKS_BUILD)/cases/bad_vt.odb $(OPENROAD) -no_init -exit scripts/check_vt.tcl \
	        > $(CHECKS_BUILD)/logs/check_vt_bad.log 2>&1; then \
	    cat $(CHECKS_BUILD)/logs/check_vt_bad.log; echo "FAIL  check_vt passed 40% SLVT"; exit 1; \
	fi
	@grep -q "^FAIL  slvt_share" $(CHECKS_BUILD)/logs/check_vt_bad.log \
	    || { cat $(CHECKS_BUILD)/logs/check_vt_bad.log; echo "FAIL  check_vt failed for another reason"; exit 1; }
	@grep "^FAIL" $(CHECKS_BUILD)/logs/check_vt_bad.log
	@echo "check_vt failed on the SLVT-heavy copy as it must"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

util-check:
	CHECK_DB=$(CHECK_DATABASE) CHECK_NETLIST=$(CHECK_NETLIST) \
	    $(OPENROAD) -no_init -exit scripts/check_utilization.tcl

# A copy with its core widened to 200 um must fail
util-check-bad:
	@mkdir -p $(CHECKS_BUILD)/cases $(CHECKS_BUILD)/logs
	CHECK_DB=$(CHECK_DATABASE) CHECK_BAD_DB=$(CHECKS_BUILD)/cases/bad_utilization.odb \
	    $(OPENROAD) -no_init -exit tests/cases/bad_utilization.tcl > $(CHECKS_BUILD)/logs/bad_utilization.log 2>&1 \
	    || { tail -20 $(CHECKS_BUILD)/logs/bad_utilization.log; exit 1; }
	@if CHECK_DB=$(CHECKS_BUILD)/cases/bad_utilization.odb CHECK_NETLIST=$(CHECK_NETLIST) \
	        $(OPENROAD) -no_init -exit scripts/check_utilization.tcl > $(CHECKS_BUILD)/logs/check_util_bad.log 2>&1; then \
	    cat $(CHECKS_BUILD)/logs/check_util_bad.log; echo "FAIL  check_utilization passed a 200 um core"; exit 1; \
	fi
	@grep -q "^FAIL  starting_utilization" $(CHECKS_BUILD)/logs/check_util_bad.log \
	    || { cat $(CHECKS_BUILD)/logs/check_util_bad.log; echo "FAIL  check_utilization failed for another reason"; exit 1; }
	@grep "^FAIL" $(CHECKS_BUILD)/logs/check_util_bad.log
	@echo "check_utilization failed on the widened core as it must"

# ----------------------------------------------------------------------------
# Static drop on the placed database
# ----------------------------------------------------------------------------

.PHONY: drop-check drop-check-bad

DROP_POWER ?= build/signoff/irp/power/instances.tsv
DROP_DB    ?= $(IRP_BUILD)/3_place.odb

# The instance power is the sign-off power report of an earlier whole run
drop-check: place
	@mkdir -p $(IRP_BUILD)/drop
	@status=0; for net in VDD VSS; do \
	    DROP_DB=$(DROP_DB) DROP_NET=$$net DROP_POWER=$(DROP_POWER) DROP_SOURCES=signoff/irp.toml DROP_OUT=$(IRP_BUILD)/drop \
	        timeout 1800 $(OPENROAD) -no_init -exit scripts/grid_drop.tcl > $(IRP_BUILD)/drop/$$net.log 2>&1 || status=1; \
	    grep -h "^PASS\|^FAIL\|^Error" $(IRP_BUILD)/drop/$$net.log || { echo "FAIL  drop $$net: no result"; status=1; }; \
	done; exit $$status

# With one bump a rail, the check must fail on both rails
drop-check-bad: place
	@mkdir -p $(IRP_BUILD)/drop_bad
	@for net in VDD VSS; do \
	    if DROP_DB=$(DROP_DB) DROP_NET=$$net DROP_POWER=$(DROP_POWER) DROP_SOURCES=tests/cases/one_bump_sources.toml DROP_OUT=$(IRP_BUILD)/drop_bad \
	        timeout 1800 $(OPENROAD) -no_init -exit scripts/grid_drop.tcl > $(IRP_BUILD)/drop_bad/$$net.log 2>&1; then \
	        echo "grid_drop.tcl passed $$net fed from one bump"; exit 1; \
	    fi; \
	    grep -q "^FAIL  drop $$net" $(IRP_BUILD)/drop_bad/$$net.log \
	        || { echo "grid_drop.tcl failed for another reason"; tail -5 $(IRP_BUILD)/drop_bad/$$net.log; exit 1; }; \
	    grep "^FAIL" $(IRP_BUILD)/drop_bad/$$net.log; \
	done
	@echo "grid_drop.tcl failed on one bump a rail as it must"
