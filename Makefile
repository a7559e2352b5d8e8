THREADS ?= 8
BUILD ?= build
DESIGN_JSON ?= design.json

.PHONY: all synth ci-flow
all: place

include flow/flow.mk
include tools/tools.mk

synth: $(NETLIST)

# The flow through global placement, its checks, and the proof of its netlist against the RTL.
ci-flow: place-report equiv
