# bad input: a list of known misses whose last row lost its text
# fails: unparsed line in build/drv_top/logs/pending_unparsed: channel_column
set pending_copy build/drv_top/logs/pending_unparsed
set source [open signoff/pending]
set copy [open $pending_copy w]
puts $copy [string trimright [read $source]]
puts $copy channel_column
close $source
close $copy
set pending_file $pending_copy
