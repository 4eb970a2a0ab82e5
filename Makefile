# ======================================================================
# Makefile
# Build, test and implementation targets for oilbird_rsv
# ======================================================================

SHELL        := /bin/bash
BUILD        := build
THREADS      ?= 8

.PHONY: all ci signoff clean

all: bench place

include tb/bench.mk
include model/model.mk
include model/refmodel.mk
include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
