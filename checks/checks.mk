# OWN SIGN-OFF CHECKS
# Each prints one PASS or FAIL line. CHECK_SPEF and ROUTED_SPEF may name the
# parasitics of CHECK_DB and ROUTED_DB, which are otherwise extracted with the
# kit's rules.
CHECK_DB ?= $(OUT)/6_final.odb
CHECK_SPEF ?=
CHECK_OUT := $(BUILD)/checks
GLOBAL_ROUTE_DB ?= $(OUT)/5_1_grt.odb
ROUTED_DB ?= $(firstword $(wildcard $(OUT)/5_route.odb $(OUT)/5_2_route.odb) $(OUT)/5_route.odb)
ROUTED_SPEF ?=
CHECK_ENV := env PLATFORM_TCL=$(PLATFORM_TCL) THREADS=$(THREADS)

OWN_CHECKS := check-scan-shift check-reset-x check-copy-registers check-slvt check-utilization check-pins check-clock-slew \
  check-guard-bands check-rc-correlation check-wns check-timing-model check-netlist-equiv

.PHONY: signoff-own $(OWN_CHECKS) fit-layer-rc checks-selftest

check-scan-shift:
	@$(CHECK_ENV) bash checks/scan_shift.sh $(CHECK_DB) $(CHECK_OUT)/scan_shift

check-reset-x:
	@$(CHECK_ENV) bash checks/reset_x.sh $(NETLIST) $(CHECK_OUT)/reset_x

check-copy-registers:
	@python3 checks/copy_registers.py $(NETLIST)

check-slvt:
	@mkdir -p $(CHECK_OUT)
	@env IN=$(CHECK_DB) $(OPENROAD) checks/slvt_share.tcl > $(CHECK_OUT)/slvt_share.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(CHECK_OUT)/slvt_share.log || echo "FAIL slvt_share: no verdict, see $(CHECK_OUT)/slvt_share.log"; \
	exit $$status

check-utilization:
	@mkdir -p $(CHECK_OUT)
	@env IN=$(CHECK_DB) FLOORPLAN=$(OUT)/2_floorplan.odb $(OPENROAD) checks/utilization.tcl > $(CHECK_OUT)/utilization.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) ' $(CHECK_OUT)/utilization.log || echo "FAIL utilization: no verdict, see $(CHECK_OUT)/utilization.log"; \
	exit $$status

# The written abstract is held too (make views); ABSTRACT_LEF= leaves it out.
ABSTRACT_LEF ?= $(VIEWS)/$(DESIGN).lef
check-pins:
	@$(CHECK_ENV) ABSTRACT_LEF=$(ABSTRACT_LEF) bash checks/pins_channels.sh $(CHECK_DB) $(CHECK_OUT)/pins_channels

check-clock-slew:
	@$(CHECK_ENV) SPEF=$(CHECK_SPEF) bash checks/clock_slew.sh $(CHECK_DB) $(CHECK_OUT)/clock_slew

check-guard-bands:
	@python3 checks/guard_bands.py flow/block/guard_bands.tcl $(OUT)/reports

check-rc-correlation:
	@$(CHECK_ENV) SPEF=$(ROUTED_SPEF) bash checks/rc_correlation.sh $(GLOBAL_ROUTE_DB) $(ROUTED_DB) $(CHECK_OUT)/rc_correlation

check-wns:
	@$(CHECK_ENV) SPEF=$(ROUTED_SPEF) bash checks/wns_correlation.sh $(GLOBAL_ROUTE_DB) $(ROUTED_DB) $(CHECK_OUT)/wns_correlation

# Each corner's Liberty model in a wrapper against the block on its SPEF
check-timing-model:
	@$(CHECK_ENV) bash checks/timing_model.sh $(CHECK_DB) $(VIEWS) $(CHECK_OUT)/timing_model

# The tree database against the final one: run 025's pair proved equal in
# 8 minutes at 4 threads (65,921 points).
REFERENCE_DB ?= $(OUT)/4_cts.odb
check-netlist-equiv:
	@$(CHECK_ENV) bash checks/netlist_equiv.sh $(REFERENCE_DB) $(CHECK_DB) $(CHECK_OUT)/netlist_equiv

# Every check runs, and the target fails if any one failed.
signoff-own:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "signoff-own: $$failed of $(words $(OWN_CHECKS)) checks failed"; \
	[ $$failed -eq 0 ]

# Each check seen to fail on a bad input, made from PLACED_DB
PLACED_DB ?= $(OUT)/3_place.odb
checks-selftest:
	$(CHECK_ENV) NETLIST=$(NETLIST) PLACED_DB=$(PLACED_DB) ROUTED_DB=$(ROUTED_DB) BUILD=$(BUILD) bash checks/selftest.sh

# LAYER RC FIT
# Rewrites flow/block/layer_rc.tcl from the extraction of the routed database.
fit-layer-rc:
	env IN=$(ROUTED_DB) LAYER_RC=flow/block/layer_rc.tcl WORK=$(CHECK_OUT)/fit_layer_rc \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  openroad -python -no_init -exit flow/scripts/fit_layer_rc.py
