# Multi-input gate padding

# Keep a site free on each side of the multi-input AND-OR and OR-AND gates. After
# run F3's second routing pass, 36% of the violations lay within 0.15 um of their
# pins, and 5.7% to 17.1% of these gates had one against 0.5% of inverters and
# buffers. The legalizer keeps padding only for its session, so every hook that
# legalizes sources this file.
set ::vpc_padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(OA211x2|AO32x1|AO221x1|AO222x2|OA222x2)_ASAP7_75t_(L|SL|R)$} [$master getName]]} {
      lappend ::vpc_padded_masters [$master getName]
    }
  }
}
if {[llength $::vpc_padded_masters] == 0} {
  error "padding: no multi-input gate found in the libraries"
}
set_placement_padding -masters $::vpc_padded_masters -left 1 -right 1
puts "Padding: one site each side of [llength $::vpc_padded_masters] masters"
