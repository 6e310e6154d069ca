# Aegir-LRE replay engine
SHELL := /bin/bash
.DEFAULT_GOAL := help

help:
	@echo "targets: ci sim sim-all model lane-place lane-report top-place top-groute doc-images"

include $(sort $(wildcard mk/*.mk))

.PHONY: help
