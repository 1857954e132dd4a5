package channel_pkg;

  import "DPI-C" function int channel_open(input string path);
  import "DPI-C" function void channel_dac(input int direction, input real time_ps, input int word_a, input int word_b);
  import "DPI-C" function int channel_adc(input int direction, input int pol, input real time_ps);
  import "DPI-C" function longint channel_count(input int direction, input int which);

endpackage
