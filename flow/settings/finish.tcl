# Finishing settings

# Filler cells of each threshold voltage, so that each gap takes the
# implant of the cells beside it. Decap cells fill the wide gaps, which
# keeps the count of fill instances down.
set filler_cells {}
foreach flavour {L R SL} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${kind}_ASAP7_75t_$flavour
  }
}

# Timing report
set report_path_count 10
