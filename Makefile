SHELL := /bin/bash
CONFIG := signoff/cluster_icache.toml
BUILD := build

.PHONY: all bench mutants early ci picture clean

all: place

bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants

include protocol/model.mk
include flow/flow.mk
include scripts/checks.mk

early: place
	signoff run $(CONFIG) --early $(BUILD)/flow/placed.odb

ci:
	scripts/ci.sh

PICTURE_DB ?= $(BUILD)/flow/cts.odb

picture: $(PICTURE_DB)
	scripts/layout_picture.sh $< runs/layout.png

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/model
