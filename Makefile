# Cloudbank-NOC build

SHELL := /bin/bash
DESIGN := cloudbank_noc
CONFIG := signoff/$(DESIGN).toml
BUILD := build

.PHONY: all ci bench lint signoff early clean

all: place

# unit fragments
-include mk/model.mk
-include mk/flow.mk
-include mk/sim.mk

# testbench on the RTL, as sign-off runs it
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# continuous integration
ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci

# whole sign-off
signoff:
	signoff run $(CONFIG) --out $(BUILD)/signoff/full

clean:
	rm -rf $(BUILD)/*
