# Revision B, a timing ECO on revision A's final database

.PHONY: routed-picture-b rev-b check-eco-size check-cells-b check-clock-tree-b check-scan-b rev-b-checks signoff-b handoff-b check-views-b

REV_B_BUILD := build/rev_b
REV_B_LOGS := $(REV_B_BUILD)/logs
REV_B_START ?= $(FLOW_BUILD)/final.odb
REV_B_SDC := constraints/beaminster_sf_b.sdc
REV_B_SIGNOFF := signoff/beaminster_sf_b.toml
REV_B_SPEF_DIR ?=
# B's own sign-off parasitics, which the checks and views of B read
REV_B_SIGNOFF_OUT := build/signoff/b
REV_B_CHECK_SPEF := $(REV_B_SIGNOFF_OUT)/parasitics

rev_b_place_INPUTS := $(REV_B_START) flow/rev_b.tcl flow/eco.tcl flow/extract.tcl flow/clock_rules.tcl flow/report.tcl $(BACKEND_TCL) \
  $(FUNC_SDC) $(REV_B_SDC)
rev_b_route_INPUTS := $(REV_B_BUILD)/eco_placed.odb flow/eco_route.tcl flow/eco.tcl $(BACKEND_TCL)
rev_b_timing_INPUTS := $(REV_B_BUILD)/eco.odb flow/rev_b_route.tcl flow/report.tcl $(BACKEND_TCL) $(FUNC_SDC) $(REV_B_SDC)
# The ECO of revision A's flow on B's routed database, in a folder of its own
# for each round
REV_B_ECO := $(REV_B_BUILD)/timing_eco
REV_B_ECO_2 := $(REV_B_BUILD)/timing_eco_2
rev_b_final_INPUTS := $(REV_B_ECO_2)/swapped.odb flow/finish.tcl flow/stream.sh flow/clock_rules.tcl flow/report.tcl \
  $(BACKEND_TCL) $(FUNC_SDC)

# Run a stage of revision B in its own build folder and keep its log
define rev_b_stage
	@mkdir -p $(REV_B_LOGS)
	@echo "[rev_b] $(1) started"
	@start=$$(date +%s); \
	if env FLOW_BUILD_DIR=$(REV_B_BUILD) $(2) > $(REV_B_LOGS)/$(1).log 2>&1; then \
	  echo "[rev_b] $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -20 $(REV_B_LOGS)/$(1).log; echo "[rev_b] $(1) failed, see $(REV_B_LOGS)/$(1).log"; exit 1; \
	fi
endef

# Record input digests, touching the record only when a digest changes
$(REV_B_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REV_B_BUILD)/rev_b_place.inputs: $(REV_B_START)
$(REV_B_BUILD)/rev_b_route.inputs: $(REV_B_BUILD)/eco_placed.odb
$(REV_B_BUILD)/rev_b_timing.inputs: $(REV_B_BUILD)/eco.odb
$(REV_B_BUILD)/rev_b_final.inputs: $(REV_B_ECO_2)/swapped.odb

rev-b: $(REV_B_BUILD)/final.gds

# Repair with B's limits, legalize the changed cells and route them globally
$(REV_B_BUILD)/eco_placed.odb: $(REV_B_BUILD)/rev_b_place.inputs
	$(call rev_b_stage,rev_b_place,env REV_B_START=$(REV_B_START) \
	  $(if $(REV_B_SPEF_DIR),REV_B_SPEF_DIR=$(REV_B_SPEF_DIR)) $(OPENROAD) -no_init -exit flow/rev_b.tcl)
	@mv $(REV_B_BUILD)/eco_placed.odb.tmp $@

# Route the changed nets in detail with every other wire held, in four regions:
# in one region the router passed 29 GB within its first iteration (run B5).
# At 4 threads a region peaked at 25.8 GB (run B11); 8 threads use more of the
# machine's 15 cores, and the count is fixed because the router's result
# follows it
REV_B_ROUTE_THREADS := 8
$(REV_B_BUILD)/eco.odb: $(REV_B_BUILD)/rev_b_route.inputs
	$(call rev_b_stage,rev_b_route,env ECO_START_DB=$(REV_B_START) ECO_ROUTE_REGIONS=4 \
	  FLOW_THREADS=$(REV_B_ROUTE_THREADS) ECO_ROUTE_PORT_ACCESS_COPIES=drop \
	  $(OPENROAD) -no_init -exit flow/eco_route.tcl)
	@mv $(REV_B_BUILD)/eco.odb.tmp $@

# Time the routed wires with B's limits
$(REV_B_BUILD)/routed.odb: $(REV_B_BUILD)/rev_b_timing.inputs
	$(call rev_b_stage,rev_b_timing,$(OPENROAD) -no_init -exit flow/rev_b_route.tcl)
	@mv $(REV_B_BUILD)/routed.odb.tmp $@

# One round of revision A's ECO on B's routed database, at B's limits, with
# the clock tree and the registers that it clocks frozen: repair, then the
# route of the nets that it changed with every other wire held, in regions as
# B's first route, then Vt swaps in place on the extraction of the routed
# wires. On revision A's routed database at B's limits the ECO changed 870 nets
# and stripped 2,607 more that cross its cells (trial T6). The swaps keep every
# wire: the ECO times the nets that it adds without parasitics, and its routed
# result missed setup by 16.0 ps on run B9. Arguments: the round's folder, the
# routed database that it starts from, the suffix of its stage names, and a
# script to run on the ECO's database before its route, if any.
define rev_b_eco_round
rev_b_eco_place$(3)_INPUTS := $(2) $(4) flow/eco.tcl flow/extract.tcl flow/report.tcl $$(BACKEND_TCL) \
  $$(FUNC_SDC) $$(REV_B_SDC)
rev_b_eco_route$(3)_INPUTS := $(1)/eco_placed.odb flow/eco_route.tcl flow/eco.tcl $$(BACKEND_TCL)
rev_b_swap$(3)_INPUTS := $(1)/eco.odb flow/rev_b_swap.tcl flow/eco.tcl flow/extract.tcl flow/report.tcl \
  $$(BACKEND_TCL) $$(FUNC_SDC) $$(REV_B_SDC)
$$(REV_B_BUILD)/rev_b_eco_place$(3).inputs: $(2)
$$(REV_B_BUILD)/rev_b_eco_route$(3).inputs: $(1)/eco_placed.odb
$$(REV_B_BUILD)/rev_b_swap$(3).inputs: $(1)/eco.odb

$(1)/eco_placed.odb: $$(REV_B_BUILD)/rev_b_eco_place$(3).inputs
	@mkdir -p $(1)
	@cp --remove-destination $(2) $(1)/routed.odb
	$$(call rev_b_stage,rev_b_eco_place$(3),env FLOW_BUILD_DIR=$(1) ECO_SDC_EXTRA=$$(REV_B_SDC) ECO_FROZEN_CLOCK=1 \
	  $$(OPENROAD) -no_init -exit flow/eco.tcl)
	$$(if $(4),$$(call rev_b_stage,rev_b_ports$(3),env FLOW_BUILD_DIR=$(1) ECO_SDC_EXTRA=$$(REV_B_SDC) FLOW_THREADS=4 \
	  $$(OPENROAD) -no_init -exit $(4)))
	$(if $(4),@mv $(1)/ports_placed.odb.tmp $(1)/eco_placed.odb.tmp,@true)
	@mv $(1)/eco_placed.odb.tmp $$@

$(1)/eco.odb: $$(REV_B_BUILD)/rev_b_eco_route$(3).inputs
	$$(call rev_b_stage,rev_b_eco_route$(3),env FLOW_BUILD_DIR=$(1) ECO_START_DB=$$(REV_B_START) ECO_ROUTE_REGIONS=4 \
	  FLOW_THREADS=$$(REV_B_ROUTE_THREADS) ECO_ROUTE_PORT_ACCESS_COPIES=drop \
	  $$(OPENROAD) -no_init -exit flow/eco_route.tcl)
	@mv $(1)/eco.odb.tmp $$@

$(1)/swapped.odb: $$(REV_B_BUILD)/rev_b_swap$(3).inputs
	$$(call rev_b_stage,rev_b_swap$(3),env FLOW_BUILD_DIR=$(1) ECO_SDC_EXTRA=$$(REV_B_SDC) FLOW_THREADS=4 \
	  $$(OPENROAD) -no_init -exit flow/rev_b_swap.tcl)
	@mv $(1)/swapped.odb.tmp $$@
endef

# The first round repairs what B's routed wires miss. Its own route lengthens
# some of the nets that it changes or strips, and on F15 its result missed
# setup by 2.0 ps and left 20 pins over 90 ps that the swaps could not mend, so
# a second round repairs on the first round's routed and extracted wires, and
# splits the wires of the output ports that its repair leaves over the limit
$(eval $(call rev_b_eco_round,$(REV_B_ECO),$(REV_B_BUILD)/routed.odb,,))
$(eval $(call rev_b_eco_round,$(REV_B_ECO_2),$(REV_B_ECO)/swapped.odb,_2,flow/rev_b_ports.tcl))

# Fill, final database, netlist and GDS
$(REV_B_BUILD)/final.gds: $(REV_B_BUILD)/rev_b_final.inputs
	$(call rev_b_stage,rev_b_finish,env FINISH_FROM=timing_eco_2/swapped $(OPENROAD) -no_init -exit flow/finish.tcl)
	@mv $(REV_B_BUILD)/final.odb.tmp $(REV_B_BUILD)/final.odb
	$(call rev_b_stage,rev_b_stream,flow/stream.sh)
	@mv $(REV_B_BUILD)/final.tmp.gds $@

# Cells added against 3% of A's, SRAM places and the clock tree's cells and
# wires, first on a broken copy of A's database that must fail
check-eco-size: $(REV_B_BUILD)/final.odb $(REV_B_START)
	@mkdir -p $(REV_B_LOGS)
	@echo "[rev_b] building the broken_eco_size case"
	@CASE_SOURCE=$(REV_B_START) CASE_DB=$(REV_B_BUILD)/cases/broken_eco_size.odb $(OPENROAD) -no_init -exit \
	  tests/cases/broken_eco_size.tcl > $(REV_B_LOGS)/broken_eco_size.log 2>&1 || \
	  { tail -20 $(REV_B_LOGS)/broken_eco_size.log; exit 1; }
	@echo "[rev_b] checking the broken_eco_size case, which must fail"
	@if CHECK_START=$(REV_B_START) CHECK_DB=$(REV_B_BUILD)/cases/broken_eco_size.odb $(OPENROAD) -no_init -exit \
	  scripts/check_eco_size.tcl > $(REV_B_LOGS)/check_eco_size_broken_eco_size.log 2>&1; then \
	  echo "[rev_b] check_eco_size passed the broken case"; exit 1; fi
	@for rule in $$(cat tests/cases/broken_eco_size.expect); do \
	  grep -q "^FAIL $$rule:" $(REV_B_LOGS)/check_eco_size_broken_eco_size.log || \
	  { echo "[rev_b] check_eco_size missed $$rule on the broken case"; exit 1; }; done
	@grep "^FAIL" $(REV_B_LOGS)/check_eco_size_broken_eco_size.log
	@echo "[rev_b] checking $(REV_B_BUILD)/final.odb against $(REV_B_START)"
	@CHECK_START=$(REV_B_START) CHECK_DB=$(REV_B_BUILD)/final.odb $(OPENROAD) -no_init -exit scripts/check_eco_size.tcl \
	  > $(REV_B_LOGS)/check_eco_size.log 2>&1; status=$$?; \
	  grep -E "^(ok|FAIL) |^check_eco_size" $(REV_B_LOGS)/check_eco_size.log; exit $$status

# The project's cell, clock tree and scan checks on B's final database, with
# their broken cases built in B's own folder
check-cells-b check-clock-tree-b: CASES := $(REV_B_BUILD)/cases
check-cells-b check-clock-tree-b: FLOW_LOGS := $(REV_B_LOGS)
check-cells-b check-clock-tree-b: CHECK_DB := $(REV_B_BUILD)/final.odb
check-cells-b check-clock-tree-b: override CHECK_SPEF_DIR := $(REV_B_CHECK_SPEF)

check-cells-b: $(REV_B_BUILD)/final.odb $(REV_B_BUILD)/routed.odb
	$(call check_broken,broken_cells,$(REV_B_BUILD)/routed.odb,check_cells)
	$(call check_real,check_cells)

check-clock-tree-b: $(REV_B_BUILD)/final.odb $(FLOW_BUILD)/placed.odb
	$(call check_broken,broken_clock_tree,$(FLOW_BUILD)/placed.odb,check_clock_tree)
	$(call check_real,check_clock_tree)

# Transition at every pin outside the clock network against B's data limit, in each mode at SS, FF and TT, first
# on a copy of B's final database whose data nets of highest fanout are driven by the weakest buffer
.PHONY: check-data-transition-b
check-data-transition-b: CASES := $(REV_B_BUILD)/cases
check-data-transition-b: FLOW_LOGS := $(REV_B_LOGS)
check-data-transition-b: CHECK_DB := $(REV_B_BUILD)/final.odb
check-data-transition-b: override CHECK_SPEF_DIR := $(REV_B_CHECK_SPEF)

check-data-transition-b: $(REV_B_BUILD)/final.odb
	$(call check_broken,broken_data_transition,$(REV_B_BUILD)/final.odb,check_data_transition)
	$(call check_real,check_data_transition)

check-scan-b: $(REV_B_BUILD)/final.gds
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(REV_B_BUILD)/final.v \
	  SCAN_REPORT=$(FLOW_BUILD)/reports/scan_chains.txt SCAN_SIM_BUILD=$(REV_B_BUILD)/scan-sim

rev-b-checks:
	@passed=0; failed=0; \
	for step in check-eco-size check-cells-b check-clock-tree-b check-data-transition-b check-scan-b; do \
	  echo "[rev_b] $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "[rev_b] $$step failed"; fi; \
	done; \
	echo "rev-b-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off of revision B
signoff-b: $(REV_B_BUILD)/final.gds
	signoff run $(REV_B_SIGNOFF) --out $(REV_B_SIGNOFF_OUT)
	@$(call signoff_verdict,$(REV_B_SIGNOFF_OUT))

# Hand-off views of revision B with its own constraints and sign-off parasitics, and their check
handoff-b check-views-b: $(REV_B_BUILD)/final.gds
	$(MAKE) --no-print-directory $(@:-b=) HANDOFF_BUILD=$(REV_B_BUILD) HANDOFF_SPEF_DIR=$(REV_B_CHECK_SPEF) \
	  HANDOFF_SDC_FUNC="$(FUNC_SDC) $(REV_B_SDC)" HANDOFF_SDC_SHIFT="constraints/beaminster_sf_shift.sdc $(REV_B_SDC)"

# Small routed picture of revision B for the README, from its final stage's report picture
routed-picture-b: $(REV_B_BUILD)/final.gds
	mkdir -p doc/images
	convert $(REV_B_BUILD)/reports/routed.png -resize 600x -colors 128 doc/images/routed_b.png
