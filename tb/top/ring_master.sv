// ------------------------------------------------------------------------
// ring_master.sv    Register ring master, monitor and retries
// ------------------------------------------------------------------------

`timescale 1ns/1ps

module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  output logic [15:0] ring_in_data,
  output logic        ring_in_valid,
  input  logic [15:0] ring_out_data,
  input  logic        ring_out_valid
);

  // ----------------------------------------------------------------------
  // Codes
  // ----------------------------------------------------------------------

  localparam logic [2:0] ST_NEW       = 3'd0;
  localparam logic [2:0] ST_ACCEPTED  = 3'd1;
  localparam logic [2:0] ST_BUSY      = 3'd2;
  localparam logic [2:0] ST_DONE      = 3'd3;
  localparam logic [2:0] ST_DROPPED   = 3'd4;
  localparam logic [2:0] ST_NO_RESULT = 3'd5;

  localparam int OP_READ  = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_POLL  = 2;

  // outcome of one access
  localparam int OUT_DONE      = 0;
  localparam int OUT_DROPPED   = 1;
  localparam int OUT_NO_RESULT = 2;
  localparam int OUT_LOST      = 3;
  localparam int OUT_STUCK     = 4;

  localparam int SLOTS  = 1024;
  localparam int FRAMES = 4096;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // ----------------------------------------------------------------------
  // Bookkeeping
  // ----------------------------------------------------------------------

  int      errors = 0;
  int      frames_sent = 0;
  int      frames_lost = 0;
  longint  edge_count = 0;
  realtime edge_time [SLOTS];

  // beats by the edge that sampled them at ring_in
  logic        slot_valid  [SLOTS];
  logic        slot_header [SLOTS];
  logic        slot_lost   [SLOTS];
  logic [15:0] slot_data   [SLOTS];
  int          slot_frame  [SLOTS];

  // frames: 0 queued, 1 sent, 2 header back, 3 returned, 4 lost
  int          frame_next = 0;
  logic [15:0] frame_header   [FRAMES];
  logic [15:0] frame_data     [FRAMES];
  logic [15:0] frame_header_back [FRAMES];
  logic [15:0] frame_data_back   [FRAMES];
  longint      frame_edge     [FRAMES];
  int          frame_state    [FRAMES];
  int          transmit_queue [$];

  // ring reset edges C and D, core reset seen on ring edges
  bit     ring_in_reset = 1'b0;
  longint ring_reset_edge = -1;
  longint ring_release_edge = -1;
  longint send_from_edge = NEVER;
  longint check_from_edge = NEVER;
  longint core_reset_last_edge = -1;
  bit     core_low = 1'b0;

  // a poll that is BUSY this long after acceptance is a fault
  bit strict_timing = 1'b1;

  // between frames: random data, and random valid for scan shift
  bit noise        = 1'b1;
  bit toggle_valid = 1'b0;

  event tick;

  logic [31:0] random_state = 32'h1d87_2c45;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic seed(input int value);
    random_state = 32'h1d87_2c45 ^ (value * 32'h9e37_79b9);
    if (random_state == 0) random_state = 32'h1;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL ring @%0t: %s", $realtime, message);
    if (errors >= 20) begin
      $error("BENCH FAIL ring: too many errors");
      $finish;
    end
  endtask

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_valid[i]  = 1'b0;
      slot_header[i] = 1'b0;
      slot_lost[i]   = 1'b0;
      slot_data[i]   = 16'h0;
      slot_frame[i]  = 0;
      edge_time[i]   = 0.0;
    end
    for (int i = 0; i < FRAMES; i++) frame_state[i] = 0;
  end

  // ----------------------------------------------------------------------
  // Driver
  // ----------------------------------------------------------------------

  // Beats change on the falling edge, so the ring samples them cleanly
  // on the rising edge whatever the clock tree adds.
  bit     drive_second = 1'b0;
  int     drive_frame  = 0;
  logic   drive_header = 1'b0;

  always @(negedge ring_clk) begin
    if (drive_second) begin
      ring_in_valid = 1'b1;
      ring_in_data  = frame_data[drive_frame];
      drive_header  = 1'b0;
      drive_second  = 1'b0;
    end else if (transmit_queue.size() > 0 && ring_rst_n === 1'b1 && scan_mode !== 1'b1 &&
                 edge_count + 1 >= send_from_edge) begin
      drive_frame = transmit_queue.pop_front();
      frame_edge[drive_frame]  = edge_count + 1;
      frame_state[drive_frame] = 1;
      ring_in_valid = 1'b1;
      ring_in_data  = frame_header[drive_frame];
      drive_header  = 1'b1;
      drive_second  = 1'b1;
      frames_sent++;
    end else begin
      ring_in_valid = (toggle_valid && scan_mode === 1'b1) ? 1'(next_random()) : 1'b0;
      if (noise) ring_in_data = next_random();
      drive_header  = 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------------

  function automatic bit passes_unchanged(input logic [15:0] header);
    return header[15:12] > 4'd8 || header[11:10] == 2'd3 || header[3:1] != ST_NEW;
  endfunction

  task automatic check_return(input longint sampled);
    int          slot;
    int          id;
    logic [15:0] sent;
    logic [15:0] header;
    logic [2:0]  status;
    slot = int'(sampled % SLOTS);

    if (slot_lost[slot]) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b in ring reset cycle %0d", ring_out_valid, sampled + 8));
      if (slot_valid[slot] && frame_state[slot_frame[slot]] < 3) begin
        frame_state[slot_frame[slot]] = 4;
        frames_lost++;
      end
      return;
    end

    if (!slot_valid[slot]) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b with no beat sent 8 cycles before", ring_out_valid));
      return;
    end

    id   = slot_frame[slot];
    sent = slot_data[slot];
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("beat %h sampled at ring edge %0d is missing at ring_out 8 cycles later (ring reset C %0d, D %0d)",
                     sent, sampled, ring_reset_edge, ring_release_edge));
      frame_state[id] = 4;
      return;
    end

    if (slot_header[slot]) begin
      header = frame_header[id];
      frame_header_back[id] = ring_out_data;
      frame_state[id] = 2;
      if (passes_unchanged(header)) begin
        if (ring_out_data !== header)
          fail($sformatf("header %h should pass unchanged, came back %h", header, ring_out_data));
      end else begin
        status = ring_out_data[3:1];
        if ({ring_out_data[15:4], ring_out_data[0]} !== {header[15:4], header[0]})
          fail($sformatf("header %h came back %h with fields other than STATUS changed",
                         header, ring_out_data));
        if (header[11:10] == OP_POLL) begin
          if (!(status inside {ST_BUSY, ST_DONE, ST_DROPPED, ST_NO_RESULT}))
            fail($sformatf("poll %h answered with status %0d", header, status));
        end else begin
          if (!(status inside {ST_ACCEPTED, ST_BUSY, ST_DROPPED}))
            fail($sformatf("request %h answered with status %0d", header, status));
        end
      end
    end else begin
      frame_data_back[id] = ring_out_data;
      header = frame_header[id];
      if (frame_state[id] != 2) begin
        frame_state[id] = 4;
        return;
      end
      frame_state[id] = 3;
      if (!passes_unchanged(header) && header[11:10] == OP_POLL) begin
        if (frame_header_back[id][3:1] != ST_DONE && ring_out_data !== 16'h0)
          fail($sformatf("poll %h answered %0d carries data %h, not 0", header,
                         frame_header_back[id][3:1], ring_out_data));
      end else if (ring_out_data !== sent) begin
        fail($sformatf("data beat %h of frame %h came back %h", sent, header, ring_out_data));
      end
    end
  endtask

  always @(posedge ring_clk) begin
    int slot;
    edge_count++;
    slot = int'(edge_count % SLOTS);
    edge_time[slot] = $realtime;

    if (core_rst_n !== 1'b1) begin
      core_low = 1'b1;
      core_reset_last_edge = edge_count;
    end else begin
      core_low = 1'b0;
    end

    // ring reset C and D; beats from C-7 to D+1 never come back
    if (ring_rst_n !== 1'b1 && !ring_in_reset) begin
      ring_in_reset = 1'b1;
      ring_reset_edge = edge_count;
      ring_release_edge = -1;
      send_from_edge = NEVER;
      for (longint e = edge_count - 7; e < edge_count; e++)
        if (e >= 0) slot_lost[int'(e % SLOTS)] = 1'b1;
    end else if (ring_rst_n === 1'b1 && ring_in_reset) begin
      ring_in_reset = 1'b0;
      ring_release_edge = edge_count;
      send_from_edge = edge_count + 2;
      if (check_from_edge == NEVER) check_from_edge = edge_count + 2;
    end

    if (scan_mode === 1'b1) begin
      check_from_edge = NEVER;
      send_from_edge  = NEVER;
    end

    slot_valid[slot]  = ring_in_valid;
    slot_header[slot] = drive_header;
    slot_data[slot]   = ring_in_data;
    slot_frame[slot]  = drive_frame;
    slot_lost[slot]   = ring_in_reset || (ring_release_edge >= 0 && edge_count <= ring_release_edge + 1 &&
                                          ring_reset_edge >= 0 && ring_release_edge >= ring_reset_edge);

    if (edge_count - 9 >= check_from_edge) check_return(edge_count - 9);
    -> tick;
  end

  // ----------------------------------------------------------------------
  // Frames
  // ----------------------------------------------------------------------

  function automatic logic [15:0] make_header(input int node, input int op, input logic [5:0] addr);
    return {4'(node), 2'(op), addr, ST_NEW, 1'(next_random())};
  endfunction

  task automatic send(input logic [15:0] header, input logic [15:0] data, output int id);
    id = frame_next;
    frame_next = (frame_next + 1) % FRAMES;
    frame_header[id] = header;
    frame_data[id]   = data;
    frame_state[id]  = 0;
    transmit_queue.push_back(id);
  endtask

  task automatic wait_frame(input int id);
    int guard = 0;
    while (frame_state[id] < 3) begin
      @(tick);
      guard++;
      if (guard > 400) begin
        fail($sformatf("frame %h never came back", frame_header[id]));
        frame_state[id] = 4;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(tick);
  endtask

  // waits until the ring takes beats again after a ring reset
  task automatic wait_ready();
    int guard = 0;
    while (edge_count + 1 < send_from_edge || ring_rst_n !== 1'b1) begin
      @(tick);
      guard++;
      if (guard > 100000) begin
        fail("ring never left reset");
        return;
      end
    end
  endtask

  // edge at which node n served the request of a frame
  function automatic longint node_edge(input int id, input int node);
    return frame_edge[id] + node;
  endfunction

  function automatic realtime time_of_edge(input longint edge_index);
    return edge_time[int'(edge_index % SLOTS)];
  endfunction

  // ----------------------------------------------------------------------
  // One access: request, retries on BUSY, polls
  // ----------------------------------------------------------------------

  task automatic serve_access(input int node, input int op, input logic [5:0] addr,
                              input logic [15:0] write_data, output logic [15:0] read_data,
                              output int outcome, output longint accept_edge);
    int     id;
    int     busy = 0;
    int     polls = 0;
    logic [2:0] status;
    read_data   = 16'h0;
    accept_edge = -1;

    forever begin
      send(make_header(node, op, addr), op == OP_WRITE ? write_data : 16'(next_random()), id);
      wait_frame(id);
      if (frame_state[id] == 4) begin
        outcome = OUT_LOST;
        accept_edge = node_edge(id, node);
        return;
      end
      status = frame_header_back[id][3:1];
      accept_edge = node_edge(id, node);
      if (status == ST_DROPPED) begin
        outcome = OUT_DROPPED;
        return;
      end
      if (status == ST_ACCEPTED) break;
      busy++;
      if (busy > 40) begin
        fail($sformatf("node %0d stays BUSY for a request", node));
        outcome = OUT_STUCK;
        return;
      end
      wait_cycles(4);
    end

    forever begin
      send(make_header(node, OP_POLL, addr), 16'(next_random()), id);
      wait_frame(id);
      if (frame_state[id] == 4) begin
        outcome = OUT_LOST;
        return;
      end
      status = frame_header_back[id][3:1];
      case (status)
        ST_DONE: begin
          read_data = frame_data_back[id];
          outcome = OUT_DONE;
          return;
        end
        ST_DROPPED: begin
          outcome = OUT_DROPPED;
          return;
        end
        ST_NO_RESULT: begin
          outcome = OUT_NO_RESULT;
          return;
        end
        default: begin
          if (strict_timing && node_edge(id, node) - accept_edge > 8 &&
              core_reset_last_edge < accept_edge && !core_low &&
              (ring_reset_edge < accept_edge))
            fail($sformatf("node %0d poll BUSY %0d ring cycles after acceptance", node,
                           node_edge(id, node) - accept_edge));
          polls++;
          if (polls > 40) begin
            fail($sformatf("node %0d never ends an accepted access", node));
            outcome = OUT_STUCK;
            return;
          end
        end
      endcase
    end
  endtask

  // ----------------------------------------------------------------------
  // Batches: requests to several nodes share each ring revolution
  // ----------------------------------------------------------------------

  localparam int BATCH = 80;

  int          batch_node  [BATCH];
  int          batch_op    [BATCH];
  logic [5:0]  batch_addr  [BATCH];
  logic [15:0] batch_wdata [BATCH];
  logic [15:0] batch_rdata [BATCH];
  int          batch_busy  [BATCH];

  // Each round polls a node's accepted access and then sends its next
  // request. Eager batches send every open request at once, so that
  // requests to one node meet BUSY.
  bit          batch_eager = 1'b0;

  task automatic serve_batch(input int count);
    int     state [BATCH];
    int     request_id [BATCH];
    int     poll_id [BATCH];
    longint accept_edge [BATCH];
    bit     requested [BATCH];
    bit     node_asked [16];
    int     rounds = 0;
    int     open;
    logic [2:0] status;

    for (int i = 0; i < count; i++) begin
      state[i] = 0;
      batch_busy[i] = 0;
      batch_rdata[i] = 16'h0;
    end

    forever begin
      open = 0;
      for (int i = 0; i < count; i++)
        if (state[i] == 1) send(make_header(batch_node[i], OP_POLL, batch_addr[i]), 16'(next_random()), poll_id[i]);
      for (int n = 0; n < 16; n++) node_asked[n] = 1'b0;
      for (int i = 0; i < count; i++) begin
        requested[i] = 1'b0;
        if (state[i] == 0 && (batch_eager || !node_asked[batch_node[i]])) begin
          send(make_header(batch_node[i], batch_op[i], batch_addr[i]),
               batch_op[i] == OP_WRITE ? batch_wdata[i] : 16'(next_random()), request_id[i]);
          requested[i] = 1'b1;
        end
        if (state[i] == 0) node_asked[batch_node[i]] = 1'b1;
      end

      for (int i = 0; i < count; i++) begin
        if (state[i] == 1) begin
          wait_frame(poll_id[i]);
          status = frame_header_back[poll_id[i]][3:1];
          if (frame_state[poll_id[i]] == 4) begin
            fail($sformatf("poll of node %0d lost", batch_node[i]));
            state[i] = 2;
          end else if (status == ST_DONE) begin
            batch_rdata[i] = frame_data_back[poll_id[i]];
            state[i] = 2;
          end else if (status == ST_BUSY) begin
            if (strict_timing && node_edge(poll_id[i], batch_node[i]) - accept_edge[i] > 8)
              fail($sformatf("node %0d poll BUSY %0d ring cycles after acceptance", batch_node[i],
                             node_edge(poll_id[i], batch_node[i]) - accept_edge[i]));
          end else begin
            fail($sformatf("poll of node %0d address %h answered %0d", batch_node[i],
                           batch_addr[i], status));
            state[i] = 2;
          end
        end
      end

      for (int i = 0; i < count; i++) begin
        if (state[i] == 0 && requested[i]) begin
          wait_frame(request_id[i]);
          status = frame_header_back[request_id[i]][3:1];
          if (frame_state[request_id[i]] == 4) begin
            fail($sformatf("request to node %0d lost", batch_node[i]));
            state[i] = 2;
          end else if (status == ST_ACCEPTED) begin
            accept_edge[i] = node_edge(request_id[i], batch_node[i]);
            state[i] = 1;
          end else if (status == ST_BUSY) begin
            batch_busy[i]++;
          end else begin
            fail($sformatf("request %0d to node %0d address %h answered %0d", batch_op[i],
                           batch_node[i], batch_addr[i], status));
            state[i] = 2;
          end
        end
      end

      for (int i = 0; i < count; i++) if (state[i] != 2) open++;
      if (open == 0) return;
      rounds++;
      if (rounds > 60 + 2 * count) begin
        fail("batch of ring accesses never finishes");
        return;
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Calls from the bench
  // ----------------------------------------------------------------------

  // One process serves every call, so that the bench's many call sites
  // stay small when the simulator expands tasks in place.
  bit          call_pending = 1'b0;
  bit          call_batch   = 1'b0;
  int          call_node;
  int          call_op;
  int          call_count;
  logic [5:0]  call_addr;
  logic [15:0] call_wdata;
  logic [15:0] call_rdata;
  int          call_outcome;
  longint      call_accept_edge;

  initial begin
    forever begin
      wait (call_pending);
      if (call_batch) serve_batch(call_count);
      else serve_access(call_node, call_op, call_addr, call_wdata, call_rdata, call_outcome, call_accept_edge);
      call_pending = 1'b0;
    end
  end

  task automatic access(input int node, input int op, input logic [5:0] addr,
                        input logic [15:0] write_data, output logic [15:0] read_data,
                        output int outcome, output longint accept_edge);
    while (call_pending) @(tick);
    call_batch = 1'b0;
    call_node  = node;
    call_op    = op;
    call_addr  = addr;
    call_wdata = write_data;
    call_pending = 1'b1;
    wait (!call_pending);
    read_data   = call_rdata;
    outcome     = call_outcome;
    accept_edge = call_accept_edge;
  endtask

  task automatic run_batch(input int count);
    while (call_pending) @(tick);
    call_batch = 1'b1;
    call_count = count;
    call_pending = 1'b1;
    wait (!call_pending);
  endtask

  task automatic write(input int node, input logic [5:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    int          outcome;
    longint      accept_edge;
    access(node, OP_WRITE, addr, data, unused, outcome, accept_edge);
    if (outcome != OUT_DONE)
      fail($sformatf("write of %h to node %0d address %h ended with outcome %0d",
                     data, node, addr, outcome));
  endtask

  task automatic read(input int node, input logic [5:0] addr, output logic [15:0] data);
    int     outcome;
    longint accept_edge;
    access(node, OP_READ, addr, 16'h0, data, outcome, accept_edge);
    if (outcome != OUT_DONE)
      fail($sformatf("read of node %0d address %h ended with outcome %0d", node, addr, outcome));
  endtask

endmodule
