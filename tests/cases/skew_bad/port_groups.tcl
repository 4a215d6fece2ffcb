# One port group for the skew check's failing case
set port_groups [dict create skew_bad {
  input {a}
}]
