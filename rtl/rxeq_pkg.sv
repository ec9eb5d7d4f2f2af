// Receive equalizer sizes

package rxeq_pkg;

  // taps per filter, 2 to 4
  localparam int TAPS = 4;

endpackage
