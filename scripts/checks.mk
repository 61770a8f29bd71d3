SCAN_DATABASE ?= build/flow/place.odb
# the placed database, so that the scan outputs come from their chains
RESET_NETLIST ?= build/flow/place.odb
CHECKS_DIR ?= build/checks
OPENROAD ?= openroad -no_init -exit

.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-bad

scan-sim:
	python3 scripts/scan_sim.py $(SCAN_DATABASE) --work $(CHECKS_DIR)/scan_sim

# a copy of the netlist with one scan input tied low must fail on that chain alone
scan-sim-bad:
	@mkdir -p $(CHECKS_DIR)/scan_sim_bad
	CHECK_DATABASE=$(SCAN_DATABASE) CHECK_NETLIST=$(CHECKS_DIR)/scan_sim_bad/good.v \
	  $(OPENROAD) -threads 4 scripts/write_netlist.tcl > $(CHECKS_DIR)/scan_sim_bad/netlist.log
	python3 tests/cases/scan_sim/break_chain.py --chain 4 \
	  $(CHECKS_DIR)/scan_sim_bad/good.v $(CHECKS_DIR)/scan_sim_bad/broken.v
	@log=$(CHECKS_DIR)/scan_sim_bad/scan_sim.log; \
	if python3 scripts/scan_sim.py $(SCAN_DATABASE) --netlist $(CHECKS_DIR)/scan_sim_bad/broken.v \
	    --work $(CHECKS_DIR)/scan_sim_bad > $$log 2>&1; then \
	  cat $$log; echo "scan-sim-bad: a broken chain passed"; exit 1; \
	fi; \
	cat $$log; \
	if grep -q "^SCAN SIM FAILED: 4$$" $$log; then echo "scan-sim-bad: fails on chain 4 as it must"; \
	else echo "scan-sim-bad: failed for another reason"; exit 1; fi

reset-sim:
	python3 scripts/reset_sim.py $(RESET_NETLIST) --work $(CHECKS_DIR)/reset_sim

# a copy of the netlist with one reset tied off behind pp_core_ready must show pp_core_ready unknown after
# reset. The stop controller's state, tied off before, reloads a known value during the reset.
reset-sim-bad:
	@mkdir -p $(CHECKS_DIR)/reset_sim_bad
ifeq ($(suffix $(RESET_NETLIST)),.odb)
	CHECK_DATABASE=$(RESET_NETLIST) CHECK_NETLIST=$(CHECKS_DIR)/reset_sim_bad/good.v \
	  $(OPENROAD) -threads 4 scripts/write_netlist.tcl > $(CHECKS_DIR)/reset_sim_bad/netlist.log
	python3 tests/cases/reset_sim/tie_reset.py --output pp_core_ready \
	  $(CHECKS_DIR)/reset_sim_bad/good.v $(CHECKS_DIR)/reset_sim_bad/broken.v
else
	python3 tests/cases/reset_sim/tie_reset.py --output pp_core_ready \
	  $(RESET_NETLIST) $(CHECKS_DIR)/reset_sim_bad/broken.v
endif
	@log=$(CHECKS_DIR)/reset_sim_bad/reset_sim.log; \
	if python3 scripts/reset_sim.py $(CHECKS_DIR)/reset_sim_bad/broken.v \
	    --work $(CHECKS_DIR)/reset_sim_bad > $$log 2>&1; then \
	  cat $$log; echo "reset-sim-bad: a register without reset passed"; exit 1; \
	fi; \
	cat $$log; \
	if grep -q "^pp_core_ready .*(after reset)" $$log; then echo "reset-sim-bad: fails on pp_core_ready as it must"; \
	else echo "reset-sim-bad: failed for another reason"; exit 1; fi
