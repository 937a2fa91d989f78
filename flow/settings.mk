# ============================================================================
# settings.mk    make-level flow settings
# ============================================================================
VARIANT     ?= base
DESIGN_JSON ?=
FLOW_BUILD  ?= build/flow/$(VARIANT)
FLOW_LOGS   := $(FLOW_BUILD)/logs
FLOW_TESTS  := build/flow/tests

# Global placement: full is timing and routability driven, ci by wire length
PLACE_EFFORT ?= full

# Thread count pinned so that placement and repair repeat
OPENROAD := openroad -no_init -exit -threads 8
YOSYS    := TMPDIR=/tmp TERM=dumb yosys -q
