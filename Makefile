# build results live under build/, which may be a link to a cache folder
BUILD ?= build
THREADS ?= 8

.PHONY: all
all: signoff

include mk/sim.mk
include mk/bench.mk
include mk/ring_bench.mk
include mk/flow.mk
include mk/check.mk
include mk/signoff.mk
include mk/own_sim.mk
include mk/own_layout.mk
include mk/handoff.mk
