# ============================================================================
# lines.tcl : pad lookup and delay lines for pin holds
# ============================================================================

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pad_of { port } {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [$iterm getInst]
    }
  }
  error "no pad for port $port"
}

# Delay line of delay cells ahead of some loads of a net, placed at the
# first load's pin. The cells and the nets between them are kept from the
# flow's repair, whose unbuffering took 29 of 69 TX hold cells after global
# routing and left a weak gate driving the wire to tx_tone[0], and which
# stops with RSZ-3009 on a net whose loads are all kept. antennas.tcl
# releases them.
proc delay_line { net loads stages name } {
  set block [ord::get_db_block]
  set box [[lindex $loads 0] getBBox]
  set previous $net
  set inner {}
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] ${name}_$stage]
    [$cell findITerm A] connect $previous
    set previous [odb::dbNet_create $block ${name}_${stage}_net]
    [$cell findITerm X] connect $previous
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    lappend inner $previous
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  foreach wire [lrange $inner 0 end-1] {
    $wire setDoNotTouch 1
  }
}
