// Rebuild engine reference model

package rebuild_model_pkg;

  localparam int SLOTS = 256;
  localparam int CHUNKS = 1024;
  localparam int POOL_WORDS = 1024;
  localparam int MAX_ORDER = 5;
  localparam int MAX_DEPTH = 8;

  typedef logic [15:0] entry_t;
  typedef logic [SLOTS-1:0][15:0] image_t;
  typedef logic [SLOTS-1:0] bitmap_t;

  // Update command in upd_data bit order
  typedef struct packed {
    logic [1:0] operation;
    logic [9:0] chunk;
    logic [7:0] first;
    logic [7:0] count_minus_one;
    logic [3:0] depth;
    logic [11:0] next_hop;
    logic [3:0] cover_depth;
    logic [11:0] cover_next_hop;
    logic [3:0] reserved;
  } command_t;

  localparam logic [1:0] OPERATION_ADD = 2'd0;
  localparam logic [1:0] OPERATION_DELETE = 2'd1;

  // Compressed chunk image
  typedef struct {
    bitmap_t bitmap;
    image_t runs;
    int run_count;
  } encoding_t;

  // Command builders
  function automatic command_t make_add(int chunk, int first, int count, int depth, int next_hop,
                                        int cover_depth, int cover_next_hop);
    command_t command;
    command.operation = OPERATION_ADD;
    command.chunk = 10'(chunk);
    command.first = 8'(first);
    command.count_minus_one = 8'(count - 1);
    command.depth = 4'(depth);
    command.next_hop = 12'(next_hop);
    command.cover_depth = 4'(cover_depth);
    command.cover_next_hop = 12'(cover_next_hop);
    command.reserved = '0;
    return command;
  endfunction

  function automatic command_t make_delete(int chunk, int first, int count, int depth,
                                           int cover_depth, int cover_next_hop);
    command_t command;
    command = make_add(chunk, first, count, depth, 0, cover_depth, cover_next_hop);
    command.operation = OPERATION_DELETE;
    return command;
  endfunction

  function automatic entry_t make_entry(int depth, int next_hop);
    return {4'(depth), 12'(next_hop)};
  endfunction

  function automatic entry_t cover_entry(command_t command);
    return {command.cover_depth, command.cover_next_hop};
  endfunction

  function automatic entry_t new_entry(command_t command);
    if (command.operation == OPERATION_DELETE)
      return cover_entry(command);
    return {command.depth, command.next_hop};
  endfunction

  function automatic int last_slot(command_t command);
    return int'(command.first) + int'(command.count_minus_one);
  endfunction

  // Field checks of the update stream
  function automatic bit command_rejected(command_t command);
    if (command.operation > OPERATION_DELETE)
      return 1;
    if (last_slot(command) > SLOTS - 1)
      return 1;
    if (command.depth > MAX_DEPTH || command.cover_depth > MAX_DEPTH)
      return 1;
    return command.reserved != 0;
  endfunction

  // Old image of a chunk, the covering entry when its pointer is not valid
  function automatic image_t old_image(image_t image, bit valid, command_t command);
    image_t result;
    if (valid)
      return image;
    for (int s = 0; s < SLOTS; s++)
      result[s] = cover_entry(command);
    return result;
  endfunction

  // Replace every slot of the range whose stored depth is not deeper
  function automatic image_t apply_update(image_t image, bit valid, command_t command);
    image_t result;
    entry_t entry;
    result = old_image(image, valid, command);
    entry = new_entry(command);
    for (int s = int'(command.first); s <= last_slot(command) && s < SLOTS; s++)
      if (result[s][15:12] <= command.depth)
        result[s] = entry;
    return result;
  endfunction

  // Canonical encoding
  function automatic encoding_t encode(image_t image);
    encoding_t encoding;
    encoding.bitmap = '0;
    encoding.runs = '0;
    encoding.run_count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (s == 0 || image[s] != image[s-1]) begin
        encoding.bitmap[s] = 1'b1;
        encoding.runs[encoding.run_count] = image[s];
        encoding.run_count++;
      end
    end
    return encoding;
  endfunction

  function automatic int count_runs(image_t image);
    int runs;
    runs = 1;
    for (int s = 1; s < SLOTS; s++)
      if (image[s] != image[s-1])
        runs++;
    return runs;
  endfunction

  // Slot s reads run popcount(bitmap[s:0]) - 1
  function automatic image_t decode(bitmap_t bitmap, image_t runs);
    image_t image;
    int run;
    run = -1;
    for (int s = 0; s < SLOTS; s++) begin
      if (bitmap[s])
        run++;
      image[s] = (run < 0) ? 16'hxxxx : runs[run];
    end
    return image;
  endfunction

  function automatic int order_of_runs(int runs);
    int order;
    order = 0;
    while (8 * (1 << order) < runs)
      order++;
    return order;
  endfunction

  function automatic int words_of_runs(int runs);
    return (runs + 7) / 8;
  endfunction

  // Upper bound of the new run count before the update is carried out.
  // Runs split only at the two ends of the range.
  function automatic int run_bound(image_t image, bit valid, command_t command);
    image_t old;
    encoding_t encoding;
    int bound;
    old = old_image(image, valid, command);
    encoding = encode(old);
    bound = encoding.run_count;
    if (command.first != 0 && !encoding.bitmap[command.first])
      bound++;
    if (last_slot(command) < SLOTS - 1 && !encoding.bitmap[last_slot(command) + 1])
      bound++;
    return (bound > SLOTS) ? SLOTS : bound;
  endfunction

  // A direct follower's bound once the image that it follows has closed. It
  // is counted as an update on that image.
  function automatic int follower_bound(image_t followed, command_t command);
    return run_bound(followed, 1, command);
  endfunction

  // A direct follower's bound while that image is still open
  function automatic int open_follower_bound(int followed_bound);
    return (followed_bound + 2 > SLOTS) ? SLOTS : followed_bound + 2;
  endfunction

  // The reserve serves an update that has an old block and does not grow
  // beyond that block's order. A chunk whose pointer is not valid has no old
  // block. For a direct follower, old_runs is the exact run count of the
  // image that it follows, not the bound of that job.
  function automatic bit reserve_allowed(bit old_valid, int old_runs, int bound);
    return old_valid && order_of_runs(bound) <= order_of_runs(old_runs);
  endfunction

  // Only an update with an old block may take the reserve, and any such use
  // can be followed by a rebuild, because a direct follower breaks the
  // reserve even when it replaced an order-5 block.
  function automatic bit rebuild_may_follow(logic [15:0] old_lane);
    return old_lane[15];
  endfunction

  // An acknowledge is in time up to ACK_TIMEOUT cycles after its swap beat
  // was transferred. The swap times out once it has waited one cycle more.
  function automatic bit ack_overdue(longint waited, int timeout);
    return timeout != 0 && waited > longint'(timeout);
  endfunction

  // CONTROL.INIT is carried out only while the engine is idle. An update
  // accepted in the core cycle of the write counts as busy for it.
  function automatic bit init_accepted(bit busy, int blocks);
    return !busy && blocks >= 2 && blocks <= 32;
  endfunction

  // Chunk images in the order that updates take effect
  class route_model;
    image_t image [CHUNKS];
    bit valid [CHUNKS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int c = 0; c < CHUNKS; c++) begin
        image[c] = '0;
        valid[c] = 0;
      end
    endfunction

    function image_t expected(command_t command);
      return apply_update(image[command.chunk], valid[command.chunk], command);
    endfunction

    function void commit(command_t command);
      image[command.chunk] = expected(command);
      valid[command.chunk] = 1;
    endfunction

    function int runs(int chunk);
      return valid[chunk] ? count_runs(image[chunk]) : 1;
    endfunction

    function int bound(command_t command);
      return run_bound(image[command.chunk], valid[command.chunk], command);
    endfunction

    function void copy_from(route_model other);
      for (int c = 0; c < CHUNKS; c++) begin
        image[c] = other.image[c];
        valid[c] = other.valid[c];
      end
    endfunction
  endclass

endpackage
