# Aegir-LRE replay engine
SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8

help:
	@echo "targets: sim model synth place flow signoff ci"

include $(sort $(wildcard mk/*.mk))

.PHONY: help
