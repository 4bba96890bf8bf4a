# Beaminster-SF build

.PHONY: all lint bench model synth place signoff ci clean

all: place

include flow/flow.mk

# Protocol models, run outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf build/*
