# ============================================================================
# flat_design.tcl  Reads the top and its partitions at one corner
# ============================================================================

# The caller names itself in check_name, lists the environment variables of
# its own input files in own_inputs, so that they are checked before the long
# reads, and sets parasitics_required to 1 where ideal wires are of no use.
# A caller that sets procedures_only takes the procedures of the next
# section and reads nothing.
foreach {name value} {check_name "flat design" own_inputs {} parasitics_required 0 procedures_only 0} {
  if {![info exists $name]} {
    set $name $value
  }
}

# ============================================================================
# Input files
# ============================================================================

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$::check_name: $name is not set"
  }
  set path $::env($name)
  if {![file isfile $path]} {
    error "$::check_name: missing file $path ($name)"
  }
  return $path
}

proc optional_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return ""
  }
  return [input_file $name]
}

proc require_files {paths} {
  foreach path $paths {
    if {![file isfile $path]} {
      error "$::check_name: missing file $path"
    }
  }
}

if {$procedures_only} {
  return
}

# ============================================================================
# Corner and netlists of the flat design
# ============================================================================

if {![info exists ::env(FLAT_CORNER)]} {
  error "$check_name: FLAT_CORNER is not set"
}
set corner    $::env(FLAT_CORNER)
set top       kve
set partition kve_part
set platform  $::env(PLATFORM)
set lib_dir   $platform/lib/NLDM
set lef_dir   $platform/lef

if {$corner ni {SS TT FF}} {
  error "$check_name: unknown corner $corner"
}

set top_netlist  [input_file FLAT_TOP_NETLIST]
set part_netlist [input_file FLAT_PART_NETLIST]
if {$parasitics_required} {
  set top_spef  [input_file FLAT_TOP_SPEF]
  set part_spef [input_file FLAT_PART_SPEF]
} else {
  set top_spef  [optional_file FLAT_TOP_SPEF]
  set part_spef [optional_file FLAT_PART_SPEF]
}
if {($top_spef eq "") != ($part_spef eq "")} {
  error "$check_name: give the parasitics of both levels or of neither"
}

foreach name $own_inputs {
  set input_files($name) [input_file $name]
}

# ============================================================================
# Libraries of one corner
# ============================================================================

set lib_files {}
foreach vt {R L SL} {
  lappend lib_files \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
}

# The memory macros have one view each, which serves every corner
set macros {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeram7_2048x39}
foreach macro $macros {
  lappend lib_files $lib_dir/$macro.lib
}

require_files $lib_files

# An OpenROAD session builds its database from LEF, a plain STA session
# needs none.
if {[info commands read_lef] ne ""} {
  set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    lappend lef_files $lef_dir/$macro.lef
  }
  require_files $lef_files
  foreach path $lef_files {
    read_lef $path
  }
}

foreach path $lib_files {
  read_liberty $path
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog $part_netlist
read_verilog $top_netlist

# The partitions stay hierarchical, so that each instance can take its
# own parasitics.
if {[info commands read_lef] ne ""} {
  link_design -hier $top
} else {
  link_design $top
}

# A hierarchical link may name each copy of the partition's module apart
# (kve_part_u_part1), so the match takes those names too.
set instances {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string first / $name] < 0 && ($master eq $partition || $master eq "${partition}_$name")} {
    lappend instances $name
  }
}
set instances [lsort -dictionary $instances]
if {[llength $instances] != 4} {
  error "$check_name: [llength $instances] instances of $partition, expected 4"
}

if {$top_spef ne ""} {
  read_spef $top_spef
  foreach instance $instances {
    read_spef -path $instance $part_spef
  }
  set parasitics "from [file tail $top_spef], [file tail $part_spef] on each partition"
} else {
  set parasitics "none, wires are ideal"
}
