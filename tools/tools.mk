# Tool command lines

# Thread counts are fixed, so that a run repeats exactly
SYNTH_THREADS := 8
PNR_THREADS := 8

# Wall time and peak memory of each step, beside its log
timed = /usr/bin/time -f '%e s wall, %M kB peak' -o $(BUILD)/$(1)/$(2).time

# synth_run LEVEL: gatesyn on tools/synth.tcl, settings from the environment
synth_run = $(call timed,$(1),synth) \
            gatesyn --run-record $(BUILD)/$(1)/synth.run.json tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1

# layout_run LEVEL STAGE SCRIPT: laypnr on a stage script, settings from the environment
layout_run = $(call timed,$(1),$(2)) \
             laypnr -exit -no_splash -threads $(PNR_THREADS) $(3) > $(BUILD)/$(1)/$(2).log 2>&1

# Equivalence targets
include tools/equiv.mk

# Layout steps that use laypnr's own commands, sourced by flow/common.tcl
LAYOUT_HOOKS := tools/hooks/layout.tcl

# Flat timing and the clock latency table
include tools/timing.mk

# Scan shift and four-state simulations of the routed netlists
include tools/sim.mk
