# Cell mix and clock tree checks

.PHONY: check-cells check-clock-tree check-route-markers

CHECK_DB ?= $(FLOW_BUILD)/final.odb
CHECK_SPEF_DIR ?=
CASES := $(FLOW_BUILD)/cases

# Build a broken case, check it and require the expected failures (case, source database, check)
define check_broken
	@mkdir -p $(FLOW_LOGS)
	@echo "[flow] building the $(1) case"
	@CASE_SOURCE=$(2) CASE_DB=$(CASES)/$(1).odb $(OPENROAD) -no_init -exit tests/cases/$(1).tcl \
	  > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }
	@echo "[flow] checking the $(1) case, which must fail"
	@if env -u CHECK_SPEF_DIR CHECK_DB=$(CASES)/$(1).odb $(OPENROAD) -no_init -exit scripts/$(3).tcl \
	  > $(FLOW_LOGS)/$(3)_$(1).log 2>&1; then \
	  echo "[flow] $(3) passed the $(1) case"; exit 1; fi
	@test -s tests/cases/$(1).expect || { echo "[flow] tests/cases/$(1).expect lists no rules"; exit 1; }
	@for rule in $$(cat tests/cases/$(1).expect); do \
	  grep -q "^FAIL $$rule:" $(FLOW_LOGS)/$(3)_$(1).log || \
	  { echo "[flow] $(3) missed $$rule on the $(1) case"; exit 1; }; done
	@grep "^FAIL" $(FLOW_LOGS)/$(3)_$(1).log
endef

# Run a check on CHECK_DB, with the sign-off parasitics when CHECK_SPEF_DIR is given
define check_real
	@echo "[flow] checking $(CHECK_DB)"
	@CHECK_DB=$(CHECK_DB) $(if $(CHECK_SPEF_DIR),CHECK_SPEF_DIR=$(CHECK_SPEF_DIR)) \
	  $(OPENROAD) -no_init -exit scripts/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1; status=$$?; \
	  grep -E "^(ok|FAIL|note) |^$(1) " $(FLOW_LOGS)/$(1).log; \
	  grep -q "^$(1) " $(FLOW_LOGS)/$(1).log || tail -5 $(FLOW_LOGS)/$(1).log; exit $$status
endef

# SLVT and hold buffer shares, first on a copy with SLVT swaps and added hold buffers.
# The copy is made from a database without fill, which leaves no room for the buffers.
CELLS_CASE_SOURCE ?= $(FLOW_BUILD)/routed.odb

check-cells: $(CHECK_DB) $(CELLS_CASE_SOURCE)
	$(call check_broken,broken_cells,$(CELLS_CASE_SOURCE),check_cells)
	$(call check_real,check_cells)

# Insertion delay and skew, first on the placed database, which has no tree
check-clock-tree: $(CHECK_DB) $(FLOW_BUILD)/placed.odb
	$(call check_broken,broken_clock_tree,$(FLOW_BUILD)/placed.odb,check_clock_tree)
	$(call check_real,check_clock_tree)

# The ECO route's marker check on the ECO's database with a short and a spacing fault planted beside routed nets.
# Both must be kept through the check's confirmation on the router's grid.
ROUTE_CASE := $(CASES)/planted_route_markers

check-route-markers: $(FLOW_BUILD)/eco.odb
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@echo "[flow] building the planted_route_markers case"
	@CASE_SOURCE=$(FLOW_BUILD)/eco.odb CASE_PLACED=$(FLOW_BUILD)/eco_placed.odb CASE_DB=$(ROUTE_CASE).odb \
	  $(OPENROAD) -no_init -exit tests/cases/planted_route_markers.tcl > $(FLOW_LOGS)/planted_route_markers.log 2>&1 || \
	  { tail -20 $(FLOW_LOGS)/planted_route_markers.log; exit 1; }
	@grep "^planted" $(FLOW_LOGS)/planted_route_markers.log
	@echo "[flow] checking the planted_route_markers case, whose two markers must be kept"
	@rm -f $(ROUTE_CASE).nets
	@FLOW_BUILD_DIR=$(FLOW_BUILD) FLOW_THREADS=4 ECO_ROUTE_CHECK=planted ECO_ROUTE_IN=$(ROUTE_CASE).odb \
	  ECO_ROUTE_OUT=$(ROUTE_CASE).nets $(OPENROAD) -no_init -exit flow/eco_route.tcl \
	  > $(FLOW_LOGS)/eco_check_planted.log 2>&1 || { tail -20 $(FLOW_LOGS)/eco_check_planted.log; exit 1; }
	@grep "eco route: check planted" $(FLOW_LOGS)/eco_check_planted.log
	@grep -Eq "check planted marker Short on M2 between .*planted_short" $(FLOW_LOGS)/eco_check_planted.log || \
	  { echo "[flow] the route check dropped the planted short"; exit 1; }
	@grep -Eq "check planted marker .* on M2 between .*planted_spacing" $(FLOW_LOGS)/eco_check_planted.log || \
	  { echo "[flow] the route check dropped the planted spacing fault"; exit 1; }
	@grep -qx planted_short $(ROUTE_CASE).nets && grep -qx planted_spacing $(ROUTE_CASE).nets || \
	  { echo "[flow] the route check did not list the planted nets for repair"; exit 1; }
	@echo "[flow] the route check kept both planted markers"
