# Jinsha-BCH build entry points
SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all model bench test ci flow-ci signoff clean

all: bench

include model/model.mk
include tb/bench.mk
include tb/counters.mk
include tb/collision.mk
include tb/enables.mk
include eco/a1_bench.mk
include eco/a1_logic.mk
include flow/flow.mk
include scripts/ownchecks.mk

# what CI runs
ci:
	scripts/ci.sh

test: ci

clean:
	rm -rf build/*
