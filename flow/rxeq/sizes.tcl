# Top floorplan sizes

namespace eval floorplan {
  # Row and track pitches
  variable row 0.27
  variable m4_pitch 0.048
  variable m5_pitch 0.048
  variable track_offset 0.012

  # Snap macros to 0.432 um in x, a whole number of sites and of M5 tracks, and to the M4 track pitch in y.
  variable snap_x 0.432
  variable snap_y 0.048

  # Bands, channels and strips
  variable south_rows 6
  variable north_rows 24
  variable port_rows 3
  variable channel 1.512
  variable east_strip 1.512
  variable ahb_width 10.8
  variable core_margin 0.54
}
