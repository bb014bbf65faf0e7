# Brodnica-BFW build

.DEFAULT_GOAL := all

BUILD ?= build
export BUILD

include flow/flow.mk
include scripts/checks.mk
include tests/tests.mk

.PHONY: all
all: r23-layout
include eco/eco1/eco1.mk
include scripts/density.mk
include flow/r2.mk
include eco/r21/r21.mk
include eco/r22/r22.mk
include eco/r23/r23.mk
include scripts/macro_drc.mk
