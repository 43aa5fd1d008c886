# Mousehole-FEC build and checks. Each area keeps its rules in mk/.

SHELL := /bin/bash
BUILD ?= build
NUM_CORES ?= 8

.PHONY: all
all: test

include $(wildcard mk/*.mk)
