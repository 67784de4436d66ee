# Sign-off's SPEF of a block with kept modules uses '|' as its divider and keeps the '/' of flat names such as
# g_egress[1].u_arbiter.u_join/net4087 bare, while a Verilog netlist holds them as escaped identifiers, so the
# timer finds no such net. Such a SPEF is read from a copy whose divider is '/' and whose bare '/' are escaped.
array set ::rcn_spef_copies {}
proc rcn_read_parasitics {path copy_stem args} {
  set stream [open $path]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "*NAME_MAP*" $line]} {
      break
    }
  }
  close $stream
  if {$divider ne "/"} {
    if {![info exists ::rcn_spef_copies($path)]} {
      set copy "$copy_stem.[array size ::rcn_spef_copies].spef"
      exec awk -v divider=$divider {
        /^\*DIVIDER/ && !done { print "*DIVIDER /"; done = 1; next }
        /^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW) / { print; next }
        { gsub("/", "\\/"); gsub("[" divider "]", "/"); print }
      } $path > $copy
      set ::rcn_spef_copies($path) $copy
    }
    set path $::rcn_spef_copies($path)
  }
  read_spef {*}$args $path
}
