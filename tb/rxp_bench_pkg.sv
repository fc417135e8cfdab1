// Testbench records

package rxp_bench_pkg;

  import rxp_model_pkg::*;

  // One frame from the stream source to its used elements
  class frame_track;
    frame_prediction prediction;
    byte unsigned    payload[$];
    int              queue;
    int unsigned     bytes_left;
    int              elements_left;
    longint          first_beat_cycle;
    longint          last_beat_cycle;
    longint          data_done_cycle;
    longint          ring_beats_at_done;
    bit              abandoned;

    function new();
      queue = 0;
      bytes_left = 0;
      elements_left = 0;
      first_beat_cycle = -1;
      last_beat_cycle = -1;
      data_done_cycle = -1;
      ring_beats_at_done = 0;
      abandoned = 0;
    endfunction

    // Done with the stream and the buffers; used elements may still wait for coalescing
    function bit resolved();
      if (abandoned)
        return 1;
      if (prediction.result == FRAME_DROPPED)
        return last_beat_cycle >= 0;
      return data_done_cycle >= 0;
    endfunction
  endclass

  // One configuration of a queue's used ring, as seen on dma_wr_ and ntf_
  class ring_track;
    used_ring    ring;
    int          queue;

    // Elements below complete_upto have all eight bytes written
    int unsigned complete_upto;
    logic [7:0]  element_mask[int unsigned];

    // Last accepted used-index write
    int unsigned index_count;
    int          index_writes;
    longint      index_cycle;

    // Notifications
    int          ntf_count;
    int unsigned ntf_covered;

    // max_packets and missing buffers alone decide every notification
    bit          ntf_exact;

    // A used-index write came while a notification was still due, so two flushes may share one
    int          index_since_ntf;
    bit          merge_possible;

    // Elements still unwritten when the queue was disabled
    bit          pending_at_disable;

    // Each released frame must be notified in time
    bit          deadline_check;
    int          deadline_next;

    function new();
      queue = 0;
      complete_upto = 0;
      index_count = 0;
      index_writes = 0;
      index_cycle = -1;
      ntf_count = 0;
      ntf_covered = 0;
      ntf_exact = 0;
      index_since_ntf = 0;
      merge_possible = 0;
      pending_at_disable = 0;
      deadline_check = 0;
      deadline_next = 0;
    endfunction

    function longint unsigned region_low();
      return ring.base + 2;
    endfunction

    function longint unsigned region_high();
      return ring.base + 4 + 8 * longint'(ring.size());
    endfunction
  endclass

  // A buffer whose content the model does not predict
  typedef struct {
    longint unsigned low;
    longint unsigned high;
  } free_region_t;

  // One access of the register master; a pair is a write and a read in the same cycle
  class register_request;
    bit          write;
    bit          pair;
    logic [15:0] addr;
    logic [15:0] read_addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          address_delay;
    int          data_delay;
    logic [1:0]  resp;
    bit          done;
    logic [31:0] read_data;
    logic [1:0]  read_resp;
    bit          read_done;
    bit          started;
    longint      start_cycle;
    bit          finished;

    function new();
      write = 0;
      pair = 0;
      addr = 0;
      read_addr = 0;
      data = 0;
      strb = 4'hF;
      address_delay = -1;
      data_delay = -1;
      resp = 0;
      done = 0;
      read_data = 0;
      read_resp = 0;
      read_done = 0;
      started = 0;
      start_cycle = 0;
      finished = 0;
    endfunction
  endclass

  // One descriptor waiting in the prefetcher
  typedef struct {
    int           queue;
    logic [127:0] data;
    logic [15:0]  id;
    bit           in_model;
  } prefetch_item_t;

endpackage
