# Scan settings and the clock tracing that the swap and the stitch share

# Reset synchronizers and the clock mux's own registers stay plain flops, as do all registers
# on wrck, which hold the test setup while the chains shift.
set unscanned_patterns {*u_sync*}
set unscanned_roots {port:wrck}

set scan_chains 32
set plain_flop {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set scan_flop {^SDFHx[1234]_ASAP7_75t_(R|L|SL)$}

proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The source of a clock net: an input port, or the first cell on the way back that is neither a
# buffer, an inverter nor a clock gate (the test clock mux's merge gate for the core clock).
proc clock_root {net} {
  while {$net ne "NULL" && $net ne ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port:[$bterm getName]
      }
    }
    set driver [signal_driver $net]
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return cell:[$inst getName]
    }
  }
  return none
}

proc scan_excluded {inst root} {
  global unscanned_patterns unscanned_roots
  if {$root in $unscanned_roots} {
    return 1
  }
  foreach pattern $unscanned_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Boundary register cells, which are the port registers. Their clock is a branch of its own,
# balanced apart from the core's, so a chain that enters or leaves them passes a lockup latch.
set boundary_patterns {
  u_seq_port.valid_q* u_seq_port.fields_q* u_seq_port.ready_q*
  u_tlb_port.valid_q* u_tlb_port.request_q* u_tlb_port.answer_q*
  u_drain.port_valid* u_drain.l1_line* u_drain.l1_data* u_drain.l1_mask* u_drain.ready_cell*
  u_probe.sample_valid* u_probe.sample_line* u_probe.sample_granule* u_probe.sample_age*
  u_probe.answer_valid* u_probe.answer_replay*
}
set boundary_cells 2935

proc boundary_cell {inst} {
  global boundary_patterns
  foreach pattern $boundary_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# The scan enable as the RTL gates it for the macros' clock gates, traced back over buffers; the
# scan_en port where the RTL has no such gate.
set scan_enable_reference *u_write_gate.u_icg

proc scan_enable_net {} {
  global scan_enable_reference
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match $scan_enable_reference [$inst getName]]} {
      set net [[$inst findITerm SE] getNet]
      while {[set driver [signal_driver $net]] ne ""} {
        if {![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      return $net
    }
  }
  return [[$block findBTerm scan_en] getNet]
}
