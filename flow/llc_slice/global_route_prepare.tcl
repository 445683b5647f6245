# CLOCK RULES
# With the double-spacing rule on the tree's root nets, the router takes
# the rules off one net at a time and reroutes everything after each, which
# did not end in 20 minutes on the bank. The clock nets keep default width
# and spacing instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
