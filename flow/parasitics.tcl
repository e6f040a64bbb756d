# Layer RC for the flow's estimates (read by the flow as LAYER_PARASITICS_FILE in place of the platform's
# setRC.tcl).
# - Per-length resistance and capacitance: the platform's correlated values.
# - Cut resistance: the kit's technology LEF values. The platform's file writes a tenth of them into the
#   database, and the flow's extraction then read every via at a tenth of what sign-off reads.
# - Capacitance: scaled for each corner as the sign-off scales its extraction, max at slow (1.12) and min at
#   fast (0.88). Resistance is not scaled.
set kf_layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
# a session with one corner loaded names it in kf_corners
set kf_loaded [expr {[info exists ::kf_corners] ? $::kf_corners : {slow fast}}]
foreach {kf_corner kf_scale} {slow 1.12 fast 0.88} {
  if { $kf_corner ni $kf_loaded } {
    continue
  }
  foreach {kf_layer kf_resistance kf_capacitance} $kf_layer_rc {
    set_layer_rc -corner $kf_corner -layer $kf_layer -resistance $kf_resistance \
      -capacitance [expr {$kf_capacitance * $kf_scale}]
  }
  set_wire_rc -corner $kf_corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $kf_scale}]
  set_wire_rc -corner $kf_corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $kf_scale}]
  # kOhm per cut
  foreach {kf_via kf_resistance} {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3} {
    set_layer_rc -corner $kf_corner -via $kf_via -resistance $kf_resistance
  }
}
