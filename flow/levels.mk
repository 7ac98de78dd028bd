# ============================================================================
# levels.mk   the layouts that one RTL gives: the strip and its derivative
# ============================================================================

# LEVEL selects one layout: cce, the 4:1 strip of release 2.0 (default for
# every stage target), or cce_2x1, the 2:1 derivative. Given no LEVEL,
# make all and make signoff build and sign off both, the strip first.
LEVELS       := cce cce_2x1
BOTH_LEVELS  := $(if $(filter undefined,$(origin LEVEL)),yes,)
LEVEL        ?= cce

ifeq ($(LEVEL),cce)
LEVEL_SETTINGS :=
LEVEL_BUILD    := build/flow
LEVEL_OUTLINE  := flow/settings/outline.tcl
LEVEL_START    := signoff/outline_1v1.def
LEVEL_HANDOFF  := build/handoff
LEVEL_DATASHEET := doc/integration.rst
SIMCHECKS      ?= build/simchecks
else ifeq ($(LEVEL),cce_2x1)
LEVEL_SETTINGS := flow/settings_2x1
LEVEL_BUILD    := build/flow_2x1
LEVEL_OUTLINE  := flow/settings_2x1/outline.tcl
LEVEL_START    := signoff/outline_2x1.def
LEVEL_HANDOFF  := build/handoff_2x1
LEVEL_DATASHEET := doc/integration_2x1.rst
SIMCHECKS      ?= build/simchecks_2x1
else
$(error LEVEL=$(LEVEL): one of $(LEVELS))
endif

STRIP_BUILD    := build/flow
LEVEL_CONFIG   := signoff/$(LEVEL).toml
LEVEL_SIGNOFF  := build/signoff/$(LEVEL)

# The level's own settings files among the given names; the strip has none.
level_settings = $(if $(LEVEL_SETTINGS),$(wildcard $(foreach name,$(1),$(LEVEL_SETTINGS)/$(name).tcl)))

# The level's value of a setting: its own file's, else the strip's.
level_value = $(lastword $(shell sed -n 's/^set $(1) *\([^ ;]*\).*/\1/p' flow/settings/$(2).tcl $(call level_settings,$(2))))
level_list  = $(shell sed -n 's/^set $(1) *{\(.*\)}.*/\1/p' flow/settings/$(2).tcl $(call level_settings,$(2)) | tail -n 1)

export FLOW_LEVEL_SETTINGS := $(LEVEL_SETTINGS)
