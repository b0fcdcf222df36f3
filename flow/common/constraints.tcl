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
