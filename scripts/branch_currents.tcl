# Each solver call also writes the current of every branch of the grid beside its voltages
rename analyze_power_grid solve_power_grid
proc analyze_power_grid {args} {
  set voltage_file [dict get $args -voltage_file]
  solve_power_grid {*}$args -enable_em -em_outfile [file rootname [file rootname $voltage_file]].current.csv
}

source $::env(BRANCH_CURRENTS_SCRIPT)
