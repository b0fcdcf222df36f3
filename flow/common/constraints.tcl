# Constraints, read strictly

# The timer only warns where a constraint names nothing, or a command does
# nothing; every stage stops there instead.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set log [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $log warning]} {
    error "$file: $warning"
  }
}

# Constraints against a built tree
# A first timing update, on the constraints as they stand before the tree,
# puts the timer's note on the top's tied tile strap pins into the log, not
# into the strict reading that follows.
proc read_constraints_after_tree {file} {
  read_constraints $file
  report_worst_slack -max
  set ::clock_tree_built 1
  read_constraints $file
}
