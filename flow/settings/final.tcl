# fill in every flavour, because a gap beside a cell takes a filler of that cell's threshold implant
set final_filler_cells {}
foreach flavour {L R SL} {
  lappend final_filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# the kit ships no layout of its fakeram and fakeregfile macros, so their cells stay empty in the GDS
set gds_empty_cells {fake.*}
