// Receive-buffer packer reference model

package rxp_model_pkg;

  typedef enum int {
    FRAME_DELIVERED,
    FRAME_CUT,
    FRAME_DROPPED
  } frame_result_t;

  typedef struct {
    longint unsigned addr;
    int unsigned     length;
    int unsigned     id;
  } descriptor_t;

  typedef struct {
    int unsigned id;
    int unsigned length;
    int          frame;
    int unsigned index;
  } element_t;

  localparam int unsigned HEADER_BYTES = 12;

  // One frame and what the block makes of it
  class frame_prediction;
    int            number;
    int            queue;
    int unsigned   length;
    frame_result_t result;
    int            num_buffers;
    descriptor_t   buffers[$];
    int unsigned   written[$];
    int unsigned   element_length[$];
    int unsigned   first_element;
    int unsigned   first_index;
    int unsigned   data_bytes;

    // The first buffer is under 12 bytes, so its content is not predicted
    bit            content_free;

    // Ring state before the frame, to take a frame back that the block dropped
    int unsigned   frames_since_before;
    int unsigned   published_before;
    int            notifications_before;

    function new();
      number = 0;
      queue = 0;
      length = 0;
      result = FRAME_DROPPED;
      num_buffers = 0;
      first_element = 0;
      first_index = 0;
      data_bytes = 0;
      content_free = 0;
      frames_since_before = 0;
      published_before = 0;
      notifications_before = 0;
    endfunction
  endclass

  // Used ring of one queue, from its configuration to the next
  class used_ring;
    int              queue;
    longint unsigned base;
    int              size_log2;
    int unsigned     start_index;
    int              max_packets;
    int              max_usecs;
    element_t        elements[$];

    // Element count after each released frame
    int unsigned     release_end[$];

    // Notifications that the frame count or a missing buffer causes: elements covered by each, and for each
    // released frame whether its own release raised one
    int unsigned     notify_end[$];
    bit              release_notify[$];
    int unsigned     frames_since;
    int unsigned     published;

    // Most buffers that the driver keeps taken and not yet published, 0 for no limit
    // The limit holds only while those notifications alone publish, so with max_usecs 0 and no forced flush.
    int              post_window;

    function new();
      queue = 0;
      base = 0;
      size_log2 = 0;
      start_index = 0;
      max_packets = 1;
      max_usecs = 0;
      frames_since = 0;
      published = 0;
      post_window = 0;
    endfunction

    function int unsigned size();
      return 32'd1 << size_log2;
    endfunction

    function int unsigned alloc_index();
      return (start_index + elements.size()) & 32'hFFFF;
    endfunction

    function int unsigned slot(int unsigned element);
      return (start_index + element) & (size() - 1);
    endfunction

    function longint unsigned element_addr(int unsigned element);
      return base + 4 + 8 * longint'(slot(element));
    endfunction

    // Byte k (0 to 7) of an element: id, then length, little-endian
    function byte unsigned element_byte(int unsigned element, int k);
      int unsigned word;
      word = (k < 4) ? elements[element].id : elements[element].length;
      return byte'(word >> (8 * (k % 4)));
    endfunction

    // Notifications that max_packets and missing buffers cause
    function int threshold_notifications();
      return notify_end.size();
    endfunction

    // Count a completed frame, and publish with a notification at max_packets or when a frame found no buffer
    function void coalesce(bit completed, bit starved);
      int packets;
      bit notify;
      packets = (max_packets == 0) ? 1 : max_packets;
      notify = 0;
      if (completed) begin
        frames_since++;
        if (frames_since >= packets)
          notify = 1;
      end
      if (starved && elements.size() > published)
        notify = 1;
      if (completed)
        release_notify.push_back(notify);
      if (notify) begin
        frames_since = 0;
        published = elements.size();
        notify_end.push_back(elements.size());
      end
    endfunction

    // Room that the driver's window leaves for a frame that has taken some buffers
    function bit window_open(int unsigned taken);
      return post_window == 0 || elements.size() + taken < published + post_window;
    endfunction
  endclass

  class queue_state;
    bit          enable;
    descriptor_t pending[$];
    int unsigned frames_delivered;
    int unsigned frames_dropped;
    used_ring    ring;

    function new();
      enable = 0;
      frames_delivered = 0;
      frames_dropped = 0;
      ring = new();
    endfunction
  endclass

  class rxp_model;
    queue_state      queues[256];
    int              queue_count;
    int              buffer_limit;
    frame_prediction frames[$];

    // STATUS.frame_drop, set by every frame that the drop counters count
    bit              frame_drop;

    // Guest bytes that frames write, and the frame that writes each
    byte unsigned    expected[longint unsigned];
    int              owner[longint unsigned];

    function new();
      foreach (queues[q]) begin
        queues[q] = new();
        queues[q].ring.queue = q;
      end
      queue_count = 256;
      buffer_limit = 32;
      frame_drop = 0;
    endfunction

    // Program a queue as software does before enabling it
    function void configure_queue(int q, bit enable, int size_log2, longint unsigned base,
                                  int unsigned index, int max_packets, int max_usecs);
      used_ring ring;
      ring = new();
      ring.queue = q;
      ring.base = base;
      ring.size_log2 = size_log2;
      ring.start_index = index & 32'hFFFF;
      ring.max_packets = max_packets;
      ring.max_usecs = max_usecs;
      queues[q].ring = ring;
      queues[q].enable = enable;
    endfunction

    function void set_enable(int q, bit enable);
      queues[q].enable = enable;
    endfunction

    function void set_ring_size(int q, int size_log2);
      queues[q].ring.size_log2 = size_log2;
    endfunction

    // Post a descriptor; one for a disabled or out-of-range queue is discarded
    function bit post_descriptor(int q, descriptor_t descriptor);
      if (!queues[q].enable || q >= queue_count)
        return 0;
      queues[q].pending.push_back(descriptor);
      return 1;
    endfunction

    // Cached descriptors of a stopped queue are discarded
    function int discard_descriptors(int q);
      int count;
      count = queues[q].pending.size();
      queues[q].pending.delete();
      return count;
    endfunction

    function byte unsigned stream_byte(frame_prediction frame, byte unsigned payload[$],
                                       int unsigned position);
      if (position == 10)
        return byte'(frame.num_buffers);
      if (position == 11)
        return byte'(frame.num_buffers >> 8);
      if (position < HEADER_BYTES)
        return 8'h00;
      return payload[position - HEADER_BYTES];
    endfunction

    // Predict one frame, in arrival order
    function frame_prediction add_frame(int q, byte unsigned payload[$]);
      frame_prediction frame;
      queue_state      state;
      int unsigned     stream_length;
      int unsigned     position;
      int unsigned     take;
      bit              cut;
      bit              starved;
      descriptor_t     descriptor;

      frame = new();
      frame.number = frames.size();
      frame.queue = q;
      frame.length = payload.size();
      frames.push_back(frame);
      state = queues[q];

      // Drop at the first beat
      if (q >= queue_count || !state.enable) begin
        frame.result = FRAME_DROPPED;
        state.frames_dropped++;
        frame_drop = 1;
        return frame;
      end

      // Take buffers in posting order
      stream_length = HEADER_BYTES + payload.size();
      position = 0;
      cut = 0;
      starved = 0;
      while (position < stream_length) begin
        if (frame.buffers.size() == buffer_limit) begin
          cut = 1;
          break;
        end
        if (state.pending.size() == 0 || !state.ring.window_open(frame.buffers.size())) begin
          cut = 1;
          starved = 1;
          break;
        end
        descriptor = state.pending.pop_front();
        frame.buffers.push_back(descriptor);
        if (frame.buffers.size() == 1 && descriptor.length < HEADER_BYTES) begin
          frame.content_free = 1;
          frame.written.push_back(0);
          cut = 1;
          break;
        end
        take = descriptor.length;
        if (take > stream_length - position)
          take = stream_length - position;
        frame.written.push_back(take);
        position += take;
      end

      // No buffer at all within the wait
      if (frame.buffers.size() == 0) begin
        frame.result = FRAME_DROPPED;
        state.frames_dropped++;
        frame_drop = 1;
        state.ring.coalesce(0, 1);
        return frame;
      end

      frame.num_buffers = frame.buffers.size();
      frame.result = cut ? FRAME_CUT : FRAME_DELIVERED;
      if (cut) begin
        state.frames_dropped++;
        frame_drop = 1;
      end else begin
        state.frames_delivered++;
      end

      // Expected buffer content
      position = 0;
      if (!frame.content_free) begin
        foreach (frame.buffers[i]) begin
          for (int unsigned k = 0; k < frame.written[i]; k++) begin
            expected[frame.buffers[i].addr + k] = stream_byte(frame, payload, position);
            owner[frame.buffers[i].addr + k] = frame.number;
            position++;
          end
        end
      end
      frame.data_bytes = position;

      // Used elements, one per buffer
      frame.frames_since_before = state.ring.frames_since;
      frame.published_before = state.ring.published;
      frame.notifications_before = state.ring.notify_end.size();
      frame.first_element = state.ring.elements.size();
      frame.first_index = state.ring.alloc_index();
      foreach (frame.buffers[i]) begin
        element_t element;
        element.id = frame.buffers[i].id & 32'hFFFF;
        element.length = cut ? 0 : frame.written[i];
        element.frame = frame.number;
        element.index = state.ring.alloc_index();
        frame.element_length.push_back(element.length);
        state.ring.elements.push_back(element);
      end
      state.ring.release_end.push_back(state.ring.elements.size());
      state.ring.coalesce(1, starved);
      return frame;
    endfunction

    // Turn the newest frame of its queue into a drop at its first beat
    // The bench predicts a frame taken and calls this once the block has counted it dropped. Its descriptors
    // go back to the front of the queue's cache.
    function void retract_frame(frame_prediction frame);
      queue_state state;
      used_ring   ring;
      state = queues[frame.queue];
      ring = state.ring;
      if (frame.result == FRAME_DROPPED)
        return;
      if (!frame.content_free)
        foreach (frame.buffers[i])
          for (int unsigned k = 0; k < frame.written[i]; k++) begin
            expected.delete(frame.buffers[i].addr + k);
            owner.delete(frame.buffers[i].addr + k);
          end
      while (ring.elements.size() > frame.first_element)
        void'(ring.elements.pop_back());
      void'(ring.release_end.pop_back());
      void'(ring.release_notify.pop_back());
      while (ring.notify_end.size() > frame.notifications_before)
        void'(ring.notify_end.pop_back());
      ring.frames_since = frame.frames_since_before;
      ring.published = frame.published_before;
      for (int i = frame.buffers.size() - 1; i >= 0; i--)
        state.pending.push_front(frame.buffers[i]);
      if (frame.result == FRAME_CUT)
        state.frames_dropped--;
      else
        state.frames_delivered--;
      state.frames_dropped++;
      frame_drop = 1;
      frame.result = FRAME_DROPPED;
      frame.num_buffers = 0;
      frame.buffers.delete();
      frame.written.delete();
      frame.element_length.delete();
      frame.data_bytes = 0;
    endfunction

    // A core reset clears every dynamic table; PS0, PARAMS and STATUS.frame_drop stay
    function void core_reset();
      foreach (queues[q]) begin
        used_ring ring;
        ring = new();
        ring.queue = q;
        ring.base = queues[q].ring.base;
        ring.max_packets = queues[q].ring.max_packets;
        ring.max_usecs = queues[q].ring.max_usecs;
        queues[q].ring = ring;
        queues[q].enable = 0;
        queues[q].pending.delete();
        queues[q].frames_delivered = 0;
        queues[q].frames_dropped = 0;
      end
      expected.delete();
      owner.delete();
    endfunction

    // A configuration reset disables every queue, clears STATUS.frame_drop and keeps the rest
    function void cfg_reset();
      foreach (queues[q])
        queues[q].enable = 0;
      queue_count = 256;
      buffer_limit = 32;
      frame_drop = 0;
    endfunction

    // Write one to STATUS bit 2
    function void clear_frame_drop();
      frame_drop = 0;
    endfunction

    function logic [63:0] ps2(int q);
      return {queues[q].frames_dropped, queues[q].frames_delivered};
    endfunction

    function int unsigned used_index(int q);
      return queues[q].ring.alloc_index();
    endfunction

    // Packets since the last notification, when max_packets and missing buffers alone decide
    function int unsigned packets_pending(int q);
      return queues[q].ring.frames_since;
    endfunction
  endclass

endpackage
