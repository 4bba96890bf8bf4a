# Beaminster-SF build

.PHONY: all bench fourstate model signoff-function signoff-early ci clean picture

all: place

include flow/flow.mk

SIGNOFF_CONFIG := signoff/beaminster_sf.toml

# Testbench, coverage and mutants on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/bench

# Four-state reset check in Icarus
fourstate:
	scripts/check_fourstate.sh

# Constraints and taps on the placed database
signoff-early: $(FLOW_BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.odb --out build/signoff/early

# Protocol models, run outside CI
model:
	$(MAKE) -C model all faults

# The test command of continuous integration
ci:
	@passed=0; failed=0; \
	for step in signoff-function fourstate place check-floorplan signoff-early; do \
	  echo "[ci] $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "[ci] $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/*

# Small placement picture for the README, made from the flow's report picture
picture: $(FLOW_BUILD)/placed.odb
	mkdir -p doc/images
	convert $(FLOW_BUILD)/reports/placement.png -resize 420x -colors 128 doc/images/placement.png
