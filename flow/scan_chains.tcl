# ============================================================================
# scan_chains.tcl
# Scan flops and synchroniser pairs shared by the stitchers
# ============================================================================

namespace eval scan {

  # Fifteen chains on clk and one, the last, on reg_clk
  variable chains {clk 15 reg_clk 1}

  # --------------------------------------------------------------------------
  # Clock domain of each scan flop
  # --------------------------------------------------------------------------

  proc flops_by_domain {block} {
    set flops [dict create clk {} reg_clk {}]
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set port [fp::clock_port [[$inst findITerm CLK] getNet]]
      if {![dict exists $flops $port]} {
        utl::error FLW 920 "[$inst getName] is clocked from '$port', neither clk nor reg_clk"
      }
      dict lappend flops $port $inst
    }
    return $flops
  }

  # --------------------------------------------------------------------------
  # Synchroniser pairs
  # --------------------------------------------------------------------------

  # The first stage of a synchroniser is followed in its chain by its second
  # stage, so that no chain ends on a first stage and the pair stays adjacent.
  proc second_stage {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$load getMaster] getName]] && $pin eq "D"} {
          return $load
        }
        if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
          set next [[$load findITerm Y] getNet]
        }
      }
      if {$next eq ""} {
        return ""
      }
      set net $next
    }
    return ""
  }

  # First stage to second stage, for every synchroniser in the chains
  proc followers {flops} {
    set follower [dict create]
    foreach inst [concat {*}[dict values $flops]] {
      if {![string match *_sync.meta* [$inst getName]]} continue
      set next [second_stage $inst]
      if {$next eq ""} {
        utl::error FLW 921 "synchroniser stage [$inst getName] drives no second stage"
      }
      dict set follower $inst $next
    }
    return $follower
  }

  proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
