# EXTRACTION
# One extraction with the kit's rules, which hold a single nominal model. The slow corner reads it with 12%
# more capacitance and the fast one with 12% less, as the sign-off does.
# The flow's stages store the platform's estimate values for the cuts (0.002 ohm for Via1), so the technology
# LEF's cut resistances (20 ohm for Via1) are set again first. Without them routed hold read about as much
# better as the cuts' share of each net's resistance.
proc technology_cut_resistances {} {
  set resistances {}
  set layer {}
  set cut 0
  foreach line [split [read [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    }
  }
  if {[dict size $resistances] < 7} {
    error "extraction: only [dict size $resistances] cut layers with a resistance in the technology LEF"
  }
  return $resistances
}

# The nets from the ports to the pads are left out of every SPEF, as the sign-off leaves them. Their only wires
# are the pad cells' own pin shapes, about 1.2 pF on each, which the pads' timing models already hold.
proc without_port_nets {text} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getNet] ne "NULL"} { dict set ports [[$bterm getNet] getName] 1 }
  }
  set indices {}
  set names [string range $text 0 [string first "\n*D_NET " $text]]
  foreach {match index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $names] {
    if {[dict exists $ports [string map {\\ {}} $name]]} { dict set indices $index 1 }
  }
  set kept {}
  set dropped 0
  foreach block [split [string map [list "\n*D_NET " "\x01*D_NET "] $text] "\x01"] {
    if {[regexp {^\*D_NET \*(\d+) } $block -> index] && [dict exists $indices $index]} {
      incr dropped
      continue
    }
    lappend kept $block
  }
  if {$dropped != [dict size $indices]} {
    error "extraction: [dict size $indices] port nets named, $dropped left out"
  }
  return [join $kept "\n"]
}

proc extract_corners {prefix} {
  dict for {layer ohms} [technology_cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $prefix.raw.spef
  set nominal [without_port_nets [read [open $prefix.raw.spef]]]
  file delete $prefix.raw.spef
  set file [open $prefix.spef w]
  puts -nonewline $file $nominal
  close $file
  foreach {scene scale} {slow 1.12 fast 0.88} {
    set file [open ${prefix}_$scene.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $scene ${prefix}_$scene.spef
  }
}
