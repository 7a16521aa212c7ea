# Murphi models of the reference cache

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= build/murphi

.PHONY: model
model:
	sh $(MURPHI_DIR)/run_models.sh $(MURPHI_BUILD)
