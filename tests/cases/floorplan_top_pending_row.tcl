# bad input: the list of known misses without the row of the top's die, so the top's utilization and
# aspect must fail the check
# fails: has no row top_die
set pending_copy build/drv_top/logs/pending_without_top_die
set source [open signoff/pending]
set copy [open $pending_copy w]
foreach line [split [read $source] "\n"] {
  if {![string match "top_die *" $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set pending_file $pending_copy
