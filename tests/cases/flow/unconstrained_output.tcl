# An endpoint without a constraint
set case_check {
  read_constraints cases 0 [list constraints/func.sdc tests/cases/flow/unconstrained_output.sdc]
  check_constraints cases
}
