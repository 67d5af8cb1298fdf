# Commands of the synthesis, layout and equivalence tools

GATESYN ?= gatesyn
LAYPNR ?= laypnr
export EQCHECK ?= eqcheck

# synthesis
SYNTH_TOOL := $(GATESYN)
synth_command = $(GATESYN) tools/synth.tcl $(1)
# A constraint that synthesis could not apply (SDC-0xx) or a clock that it gave up as out of reach (FLOW-042)
# stops the flow, since the netlist would then be built for other timing than the layout's.
synth_log_check = ! grep -E 'SDC-0[0-9][0-9]|FLOW-042' $(1) && grep -E '^(cells|registers|area) ' $(1)

# layout
LAYOUT_TOOL := $(LAYPNR)
export LAYOUT_HOOKS := tools/laypnr_hooks.tcl
layout_command = $(LAYPNR) -exit $(1)

# equivalence of layout netlist $(2) with synthesis's word-level netlist $(3), run in folder $(1)
EQUIV_TOOL := $(EQCHECK)
EQUIV_SCRIPT := tools/eqcheck.sh
equiv_command = $(EQUIV_SCRIPT) $(1) $(2) $(3)
