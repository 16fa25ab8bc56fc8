# swap flip-flops for scan flip-flops; the chains are stitched after global placement

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

# clock controller sequencers and the first stage of each synchronizer stay plain
set keep_pattern {^(u_clock_smp|u_clock_link)\.|\.stage\[0\](\[[0-9]+\])?(\$.*)?$}

set scan_en_net [[$block findBTerm scan_en] getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# one root buffer; repair_design builds the tree below it once cells are placed
set scan_enable_net [odb::dbNet_create $block scan_enable_tree]
set root [odb::dbInst_create $block $buffer_master scan_enable_root]
[$root findITerm A] connect $scan_en_net
[$root findITerm X] connect $scan_enable_net

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match sg13g2_df* $master_name] } {
    continue
  }
  set name [$inst getName]
  if { [regexp $keep_pattern [string map {\\ {}} $name]] } {
    incr kept
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  incr swapped
}

puts "scan_replace: $swapped flip-flops swapped to [$scan_master getName], $kept kept"
if { $swapped == 0 } {
  error "scan_replace: no flip-flop found to swap"
}

# The swap replaces each flip-flop by a new instance, and the constraints' exceptions that named the
# old ones (the crossings' set_max_delay -from their source registers) no longer bind. Read the
# constraints again, so that placement and its repair see the crossings bounded as sign-off does.
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
