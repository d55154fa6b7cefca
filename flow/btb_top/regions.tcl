source flow/lib.tcl

# the regions hold the top's logic in place through global placement only: the legaliser keeps
# every other cell out of them, and there is no room for that outside
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]
if {$::env(REGIONS) eq "release"} {
  set count 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      incr count [llength [$group getInsts]]
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  puts "regions released, $count cells"
  write_db $database
  exit
}

# the bank block and the columns and bands around it, clear of the banks' halo
set banks [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "btb_bank"} continue
  set inst
}]
set west [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] xMin}]]
set east [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] xMax}]]
set south [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] yMin}]]
set north [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] yMax}]]
set core [$block getCoreArea]
set gap [expr {round(($macro_halo + 0.16) * 1000)}]
set boxes [dict create \
  west [list [$core xMin] [$core yMin] [expr {$west - $gap}] [$core yMax]] \
  north [list $west [expr {$north + $gap}] $east [$core yMax]] \
  south [list $west [$core yMin] $east [expr {$south - $gap}]]]

# scan replacement makes new flops, so the regions are filled after it
set lines {}
foreach {side patterns} $placement_regions {
  set region [odb::dbRegion_create $block $side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $boxes $side]
  set group [odb::dbGroup_create $region $side]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    puts stderr "regions: no cell matches the $side region"
    exit 1
  }
  lappend lines "$side region [lmap value [dict get $boxes $side] {expr {$value / 1000.0}}] um, $count cells"
}

report_stage 4_regions $lines

write_db $database
