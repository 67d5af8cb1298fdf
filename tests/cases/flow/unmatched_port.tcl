# A constraint that names no port
set case_check {read_constraints cases 0 [list constraints/func.sdc tests/cases/flow/unmatched_port.sdc]}
