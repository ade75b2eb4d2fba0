// Stimulus and scoreboard items of the ete_top testbench
package ete_tb_pkg;

  import ete_model_pkg::*;

  // One frame to offer at a bm port
  class bm_item;
    ete_frame frame;
    int       gap[$];        // idle cycles before each beat
    string    label;

    function new(ete_frame frame_value, string label_value = "");
      frame = frame_value;
      label = label_value;
    endfunction

    function int gap_before(int beat);
      return (beat < gap.size()) ? gap[beat] : 0;
    endfunction
  endclass

  // A frame that must leave at a mac port
  class expect_item;
    ete_frame out;
    ete_frame in;
    string    label;
    longint   accept_cycle;
    bit       consecutive;   // first two input beats in consecutive cycles, or one beat
    int       tags_in;
    int       tags_out;
  endclass

  // Window in which a frame's counter event can be counted
  class event_record;
    int     port;
    bit     discard;
    bit     edited;
    longint earliest;
    longint latest;
  endclass

  // Cycle-stamped transfer, for comparing two runs of the same traffic
  class stamp;
    longint      cycle;
    logic [63:0] digest;
  endclass

endpackage
