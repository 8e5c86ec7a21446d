// ------------------------------------------------------------------------
// stream_sink.sv    Fail-record sink with optional back-pressure
// ------------------------------------------------------------------------

`timescale 1ns/1ps

module stream_sink (
  input  logic        core_clk,
  input  logic [63:0] m_axis_tdata,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tlast,
  output logic        m_axis_tready
);

  // ----------------------------------------------------------------------
  // Set-up
  // ----------------------------------------------------------------------

  int  ready_percent = 100;
  bit  hold_low      = 1'b0;

  // records may leave only while a session is open
  bit  active        = 1'b0;
  bit  idle_check    = 1'b0;

  // fails of a full log never leave, so records may be skipped
  bit  allow_skips   = 1'b0;

  // tready falls once this many records of the session have arrived
  int  hold_after    = -1;

  // expected records, grouped, each group in compare order
  logic [63:0]  expect_beat0 [2048];
  logic [255:0] expect_error [2048];
  int           expect_first [8];
  int           expect_count [8];

  // ----------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------

  int     errors = 0;
  longint edge_count = 0;
  int     position [8];
  int     received [8];
  int     total_received = 0;
  longint last_record_edge [8];
  longint first_record_edge = -1;
  int     beats_taken = 0;

  logic [63:0] record [5];
  int          beat = 0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [63:0] last_data  = '0;
  logic        last_last  = 1'b0;
  // The rule starts off and every run turns it on once its first reset has
  // acted, since until then the outputs hold whatever state the block woke in.
  bit          hold_rule  = 1'b0;

  logic [31:0] random_state = 32'h7f4a_7c15;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic seed(input int value);
    random_state = 32'h7f4a_7c15 ^ (value * 32'h27d4_eb2f);
    if (random_state == 0) random_state = 32'h1;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL sink @%0t: %s", $realtime, message);
    if (errors >= 20) begin
      $error("BENCH FAIL sink: too many errors");
      $finish;
    end
  endtask

  initial begin
    m_axis_tready = 1'b0;
    for (int g = 0; g < 8; g++) begin
      expect_first[g] = 0;
      expect_count[g] = 0;
      position[g] = 0;
      received[g] = 0;
      last_record_edge[g] = -1;
    end
  end

  task automatic begin_session();
    for (int g = 0; g < 8; g++) begin
      position[g] = expect_first[g];
      received[g] = 0;
      last_record_edge[g] = -1;
    end
    total_received = 0;
    first_record_edge = -1;
    beat = 0;
    active = 1'b1;
  endtask

  // drops a record cut by a reset
  task automatic flush();
    beat = 0;
  endtask

  // ----------------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------------

  always @(negedge core_clk) begin
    if (hold_low) m_axis_tready = 1'b0;
    else m_axis_tready = (next_random() % 100) < ready_percent;
  end

  // ----------------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------------

  task automatic take_record();
    int  group;
    int  found;
    logic [255:0] error_vector;
    group = int'(record[0][29:27]);
    error_vector = {record[4], record[3], record[2], record[1]};
    if (record[0][63:30] !== '0)
      fail($sformatf("record beat 0 %h has bits 63:30 set", record[0]));

    found = -1;
    for (int i = position[group]; i < expect_first[group] + expect_count[group]; i++) begin
      if (expect_beat0[i] === record[0] && expect_error[i] === error_vector) begin
        found = i;
        break;
      end
      if (!allow_skips) break;
    end

    if (found < 0) begin
      if (position[group] < expect_first[group] + expect_count[group])
        fail($sformatf("group %0d record %h E %h, expected %h E %h", group, record[0], error_vector,
                       expect_beat0[position[group]], expect_error[position[group]]));
      else
        fail($sformatf("group %0d record %h E %h beyond the %0d expected", group, record[0],
                       error_vector, expect_count[group]));
    end else begin
      position[group] = found + 1;
    end
    received[group]++;
    total_received++;
    last_record_edge[group] = edge_count;
    if (first_record_edge < 0) first_record_edge = edge_count;
    if (total_received == hold_after) hold_low = 1'b1;
  endtask

  always @(posedge core_clk) begin
    edge_count++;

    if (idle_check && !active && m_axis_tvalid !== 1'b0)
      fail($sformatf("m_axis_tvalid is %b outside a session", m_axis_tvalid));

    if (hold_rule && last_valid && !last_ready &&
        (m_axis_tvalid !== 1'b1 || m_axis_tdata !== last_data || m_axis_tlast !== last_last))
      fail("m_axis beat changes before m_axis_tready takes it");

    if (active && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats_taken++;
      record[beat] = m_axis_tdata;
      if (m_axis_tlast !== (beat == 4))
        fail($sformatf("m_axis_tlast is %b on beat %0d of a record", m_axis_tlast, beat));
      if (beat == 4) begin
        take_record();
        beat = 0;
      end else begin
        beat++;
      end
    end

    last_valid = m_axis_tvalid === 1'b1;
    last_ready = m_axis_tready === 1'b1;
    last_data  = m_axis_tdata;
    last_last  = m_axis_tlast;
  end

endmodule
