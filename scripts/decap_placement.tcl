# ==============================================================================
# decap_placement.tcl: placed instances and macro supply pins for the budget
# ==============================================================================

set build $::env(PROJECT_ROOT)/$::env(BUILD)
set database $build/$::env(PLACEMENT_STAGE).odb
if {![file exists $database]} { error "no database $database" }
read_db $database

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc microns {rect} {
  set values {}
  foreach value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
    lappend values [format %.4f [expr {$value / $::micron}]]
  }
  return $values
}

# Backslashes are dropped from the names, as the timer writes them in the
# power reading.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------
# Tab-separated, lengths in um:
#   core      xl yl xh yh
#   instance  name master type xl yl xh yh
#   supply    instance pin net xl yl xh yh
set out [open $::env(PLACEMENT_OUT).tmp w]
puts $out [join [list core {*}[microns [$block getCoreArea]]] \t]

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set master [$inst getMaster]
  puts $out [join [list instance [plain [$inst getName]] [$master getName] [$master getType] \
    {*}[microns [$inst getBBox]]] \t]
  if {![$master isBlock]} continue

  # Supply pins of a macro
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch {POWER GROUND} [$iterm getSigType]] < 0} continue
    puts $out [join [list supply [plain [$inst getName]] [[$iterm getMTerm] getName] [$net getName] \
      {*}[microns [$iterm getBBox]]] \t]
  }
}
close $out

if {$unplaced > 0} {
  error "$unplaced instances of $database are not placed"
}
file rename -force $::env(PLACEMENT_OUT).tmp $::env(PLACEMENT_OUT)
puts "placement: [llength [$block getInsts]] instances of $database in $::env(PLACEMENT_OUT)"
