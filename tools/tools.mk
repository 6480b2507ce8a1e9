# Tool commands and options

THREADS ?= 8

# Synthesis. A warning that something was dropped or guessed ends the run, but for the RTL's
# assertions, which are for the simulator and are not built (GUESS-109), and for the clock-path
# transition limit, which steers nothing before the clock tree exists (GUESS-203)
SYNTH      = gatesyn
SYNTH_RUN  = $(SYNTH) --no-guess --allow GUESS-109 --allow GUESS-203 tools/synth.tcl

# Layout, with OpenROAD's Tcl. A warning that something was dropped or guessed ends the run.
# Each layout stage sources its hook here, which names the checks that end its run
STAGE_HOOKS = tools/hooks
export STAGE_HOOKS

LAYOUT     = laypnr --no-guess -no_init -no_splash -threads $(THREADS) -exit

# Simulation
SIM        = poppy

# Equivalence, with its reference written by synthesis
EQUIV      = eqcheck
EQUIV_RUN  = tools/equiv.sh
