`timescale 1ns/1ps

module turriff_qr_tb;

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_ROWS = 12'h004;
  localparam logic [11:0] ADDR_NBLK = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_FLAGS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_PENDING = 12'h018;
  localparam logic [11:0] ADDR_COLUMN_LOOP = 12'h020;
  localparam logic [11:0] ADDR_TRAILING = 12'h024;
  localparam logic [11:0] ADDR_WAIT = 12'h028;
  localparam logic [11:0] ADDR_JOB = 12'h02C;
  localparam logic [11:0] ADDR_PANEL_ROWS = 12'h030;

  localparam int FLAG_DONE = 1;
  localparam int FLAG_ERROR = 2;
  localparam int FLAG_FIELDS = 32'h17;

  localparam int STATUS_BUSY = 1;
  localparam int STATUS_PANEL_VALID = 2;
  localparam int STATUS_MODE = 4;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_JOBS = 16;
  localparam int LOOP_LIMIT = 60;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;

  // edges after a reset is first sampled low before its outputs must be quiet
  localparam int RESET_LATENCY = 2;

  // slack between the bench's count from START to the last beat and JOB_CYCLES
  localparam int JOB_CYCLES_SLACK = 6;

  // cycles that a block may add to TRAILING_CYCLES between its done report and the next command
  localparam int BLOCK_GAP_LIMIT = 64;

  string test_name = "workload";
  string case_name = "";
  real period_ns = 1.176;
  real half_ns;
  int half_ps;
  int axi_phase = 0;
  int axi_offset_ps = 0;
  int seed = 1;
  int watchdog_cycles = 600000;

  logic clk = 0;
  logic axi_aclk = 0;
  int clk_edges = 0;
  int axi_edges = 0;
  bit axi_next_level;

  logic rst_n = 1;
  logic axi_aresetn = 1;
  logic [511:0] mat_in_data = '0;
  logic mat_in_valid = 0;
  wire mat_in_ready;
  wire [511:0] res_out_data;
  wire res_out_valid;
  logic res_out_ready = 0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 0;
  wire irq;
  logic scan_en = 0;
  logic [20:0] scan_in = '0;
  wire [20:0] scan_out;

  turriff_qr dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .mat_in_data(mat_in_data),
    .mat_in_valid(mat_in_valid),
    .mat_in_ready(mat_in_ready),
    .res_out_data(res_out_data),
    .res_out_valid(res_out_valid),
    .res_out_ready(res_out_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("axi_phase=%d", axi_phase));
    void'($value$plusargs("axi_offset_ps=%d", axi_offset_ps));
    void'($value$plusargs("seed=%d", seed));
    half_ps = $rtoi(period_ns * 500.0 + 0.5);
    half_ns = half_ps / 1000.0;
    forever begin
      #(half_ns);
      clk_edges = clk_edges + 1;
      clk = 1;
      if (axi_offset_ps == 0) begin
        if (clk_edges % 2 == axi_phase) axi_edges = axi_edges + 1;
        axi_aclk = (clk_edges % 2 == axi_phase);
      end
      #(half_ns);
      clk = 0;
    end
  end

  // axi_aclk moves by its offset from the clk edge that it follows
  always @(negedge clk) begin
    if (axi_offset_ps != 0) begin
      axi_next_level = ((clk_edges + 1) % 2 == axi_phase);
      #((half_ps + axi_offset_ps) / 1000.0);
      if (axi_next_level) axi_edges = axi_edges + 1;
      axi_aclk = axi_next_level;
    end
  end

  // bookkeeping
  int errors = 0;
  int notes = 0;
  bit monitors_on = 0;
  bit random_inputs = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int w = 0; w < 16; w++) beat[32 * w +: 32] = next_random();
    return beat;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 60) $display("ERROR clk %0d: %s", clk_edges, message);
  endtask

  task automatic stop(input string message);
    $display("ERROR clk %0d: %s", clk_edges, message);
    $display("BENCH FAIL %0d errors", errors + 1);
    $finish;
  endtask

  task automatic note(input string message);
    notes++;
    $display("NOTE clk %0d: %s", clk_edges, message);
  endtask

  always @(posedge clk) begin
    if (clk_edges > watchdog_cycles) stop($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
  end

  // case data
  logic [511:0] in_beats [0:MAX_BEATS-1];
  logic [511:0] out_beats [0:MAX_BEATS-1];
  logic [31:0] job_words [0:8 * MAX_JOBS];
  int job_count;
  int job_mode [MAX_JOBS];
  int job_rows [MAX_JOBS];
  int job_nblk [MAX_JOBS];
  int job_flags [MAX_JOBS];
  int job_loop [MAX_JOBS];
  int job_trailing [MAX_JOBS];
  int in_first [MAX_JOBS + 1];
  int out_first [MAX_JOBS + 1];

  task automatic load_case(input string name);
    string folder;
    if (case_name != "") name = case_name;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "jobs.hex"}, job_words);
    $readmemh({folder, "in.hex"}, in_beats);
    $readmemh({folder, "out.hex"}, out_beats);
    job_count = job_words[0];
    if (job_count < 1 || job_count > MAX_JOBS) stop($sformatf("case %s: %0d jobs", name, job_count));
    in_first[0] = 0;
    out_first[0] = 0;
    for (int k = 0; k < job_count; k++) begin
      int in_expected;
      int out_expected;
      job_mode[k] = job_words[1 + 8 * k];
      job_rows[k] = job_words[2 + 8 * k];
      job_nblk[k] = job_words[3 + 8 * k];
      job_flags[k] = job_words[6 + 8 * k];
      job_loop[k] = job_words[7 + 8 * k];
      job_trailing[k] = job_words[8 + 8 * k];
      in_first[k + 1] = in_first[k] + job_words[4 + 8 * k];
      out_first[k + 1] = out_first[k] + job_words[5 + 8 * k];
      in_expected = job_mode[k] ? job_nblk[k] * job_rows[k] : 2 * job_rows[k];
      out_expected = job_mode[k] ? in_expected : in_expected + 64;
      if (job_words[4 + 8 * k] != in_expected || job_words[5 + 8 * k] != out_expected)
        stop($sformatf("case %s job %0d: %0d and %0d beats listed, %0d and %0d expected from its size",
                       name, k, job_words[4 + 8 * k], job_words[5 + 8 * k], in_expected, out_expected));
    end
    if (in_first[job_count] > MAX_BEATS || out_first[job_count] > MAX_BEATS) stop($sformatf("case %s is too long", name));
    $display("case %s: %0d jobs, %0d beats in, %0d beats out", name, job_count, in_first[job_count], out_first[job_count]);
  endtask

  function automatic string beat_place(int index);
    for (int k = 0; k < job_count; k++) begin
      if (index >= out_first[k] && index < out_first[k + 1]) begin
        int local_beat = index - out_first[k];
        int per_column = job_rows[k] / 16;
        if (job_mode[k] == 0 && local_beat < 32 * per_column)
          return $sformatf("job %0d panel column %0d beat %0d", k, local_beat / per_column, local_beat % per_column);
        if (job_mode[k] == 0)
          return $sformatf("job %0d T column %0d beat %0d", k, (local_beat - 32 * per_column) / 2, (local_beat - 32 * per_column) % 2);
        return $sformatf("job %0d block %0d column %0d beat %0d", k, local_beat / job_rows[k],
                         (local_beat % job_rows[k]) / per_column, local_beat % per_column);
      end
    end
    return "beyond the case";
  endfunction

  // matrix-in source
  int in_next = 0;
  int in_limit = 0;
  int in_job_end = 0;
  int in_valid_percent = 100;

  always @(posedge clk) begin
    if (mat_in_valid && mat_in_ready && !random_inputs) begin
      if (monitors_on && in_next >= in_job_end)
        fail($sformatf("matrix-in beat %0d taken although no job expects it (jobs expect %0d)", in_next, in_job_end));
      in_next = in_next + 1;
    end
    if (random_inputs) begin
      mat_in_valid <= chance(50);
      mat_in_data <= random_beat();
    end else if (!rst_n || !monitors_on) begin
      mat_in_valid <= 0;
    end else if (mat_in_valid && !mat_in_ready) begin
      mat_in_valid <= 1;
    end else if (in_next < in_limit && chance(in_valid_percent)) begin
      mat_in_valid <= 1;
      mat_in_data <= in_beats[in_next];
    end else begin
      mat_in_valid <= 0;
    end
  end

  // results-out sink
  int out_next = 0;
  int out_job_end = 0;
  int out_ready_percent = 100;
  logic [7:0] out_ready_pattern = 8'hFF;
  bit out_hold = 0;
  int out_mismatches = 0;
  int out_checked = 0;
  int last_out_edge = 0;
  int out_taken_edge [MAX_BEATS];

  always @(posedge clk) begin
    if (res_out_valid && res_out_ready && monitors_on) begin
      if (out_next >= out_job_end) begin
        fail($sformatf("results-out beat given although none is expected (%0d beats given so far)", out_next));
      end else if (res_out_data !== out_beats[out_next]) begin
        out_mismatches++;
        if (out_mismatches <= 8) begin
          int shown;
          shown = 0;
          fail($sformatf("results-out beat %0d (%s) differs", out_next, beat_place(out_next)));
          for (int w = 0; w < 16; w++) begin
            if (res_out_data[32 * w +: 32] !== out_beats[out_next][32 * w +: 32] && shown < 4) begin
              $display("  word %0d: expected %08h, seen %08h", w, out_beats[out_next][32 * w +: 32], res_out_data[32 * w +: 32]);
              shown++;
            end
          end
        end else begin
          errors++;
        end
      end
      out_checked++;
      if (out_next < MAX_BEATS) out_taken_edge[out_next] = clk_edges;
      out_next = out_next + 1;
      last_out_edge = clk_edges;
    end
    if (random_inputs) res_out_ready <= chance(50);
    else res_out_ready <= !out_hold && out_ready_pattern[clk_edges % 8] && chance(out_ready_percent);
  end

  // stream rules and reset quiet
  int core_low_edges = 0;
  int core_high_edges = 100;
  int axi_low_edges = 0;
  int axi_high_edges = 100;
  bit out_waiting = 0;
  logic [511:0] out_waiting_data;

  always @(posedge clk) begin
    if (monitors_on && out_waiting && core_high_edges > RESET_LATENCY + 1) begin
      if (!res_out_valid) fail("res_out_valid fell before its beat was taken");
      else if (res_out_data !== out_waiting_data) fail("res_out_data changed before its beat was taken");
    end
    out_waiting <= res_out_valid && !res_out_ready;
    out_waiting_data <= res_out_data;
    if (monitors_on && !rst_n && core_low_edges >= RESET_LATENCY) begin
      if (mat_in_ready) fail($sformatf("mat_in_ready high in core reset cycle %0d", core_low_edges + 1));
      if (res_out_valid) fail($sformatf("res_out_valid high in core reset cycle %0d", core_low_edges + 1));
    end
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    core_high_edges <= rst_n ? core_high_edges + 1 : 0;
  end

  // axi transactions in flight
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;

  always @(posedge axi_aclk) begin
    if (monitors_on && !axi_aresetn && axi_low_edges >= RESET_LATENCY) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail($sformatf("an AXI ready is high in AXI reset cycle %0d", axi_low_edges + 1));
      if (s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("an AXI response is valid in AXI reset cycle %0d", axi_low_edges + 1));
    end
    if (!axi_aresetn || random_inputs) begin
      aw_count <= 0;
      w_count <= 0;
      b_count <= 0;
      ar_count <= 0;
      r_count <= 0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) aw_count <= aw_count + 1;
      if (s_axi_wvalid && s_axi_wready) w_count <= w_count + 1;
      if (s_axi_arvalid && s_axi_arready) ar_count <= ar_count + 1;
      if (s_axi_bvalid && s_axi_bready) b_count <= b_count + 1;
      if (s_axi_rvalid && s_axi_rready) r_count <= r_count + 1;
      if (monitors_on && axi_high_edges > RESET_LATENCY) begin
        if (s_axi_bvalid && b_count >= aw_count) fail("write response with no write address taken");
        if (s_axi_bvalid && b_count >= w_count) fail("write response with no write data taken");
        if (s_axi_rvalid && r_count >= ar_count) fail("read data with no read address taken");
        if (s_axi_bvalid && s_axi_bresp !== 2'b00) fail($sformatf("bresp %0d", s_axi_bresp));
        if (s_axi_rvalid && s_axi_rresp !== 2'b00) fail($sformatf("rresp %0d", s_axi_rresp));
      end
    end
    axi_low_edges <= axi_aresetn ? 0 : axi_low_edges + 1;
    axi_high_edges <= axi_aresetn ? axi_high_edges + 1 : 0;
  end

  always @(posedge axi_aclk) begin
    if (random_inputs) begin
      s_axi_awaddr <= 12'(4 * (next_random() % 16));
      s_axi_awvalid <= chance(40);
      s_axi_wdata <= next_random();
      s_axi_wstrb <= 4'(next_random());
      s_axi_wvalid <= chance(40);
      s_axi_bready <= chance(50);
      s_axi_araddr <= 12'(4 * (next_random() % 16));
      s_axi_arvalid <= chance(40);
      s_axi_rready <= chance(50);
    end
  end

  // axi channels
  localparam int AXI_LIMIT = 4000;
  int write_done_clk;
  int read_taken_axi;

  // inputs driven from a task change only while their clock is low, because Verilator lets a task's
  // assignment at a rising edge reach the design at that same edge
  task automatic axi_drive_point();
    if (axi_aclk) @(negedge axi_aclk);
  endtask

  task automatic core_drive_point();
    if (clk) @(negedge clk);
  endtask

  task automatic send_aw(input logic [11:0] address, output int taken_at);
    int waited = 0;
    bit ready;
    axi_drive_point();
    s_axi_awaddr = address;
    s_axi_awvalid = 1;
    do begin
      @(posedge axi_aclk);
      ready = s_axi_awready;
      if (++waited > AXI_LIMIT) stop($sformatf("awready stayed low for address %03h", address));
    end while (!ready);
    taken_at = axi_edges;
    axi_drive_point();
    s_axi_awvalid = 0;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe, output int taken_at);
    int waited = 0;
    bit ready;
    axi_drive_point();
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1;
    do begin
      @(posedge axi_aclk);
      ready = s_axi_wready;
      if (++waited > AXI_LIMIT) stop("wready stayed low");
    end while (!ready);
    taken_at = axi_edges;
    axi_drive_point();
    s_axi_wvalid = 0;
  endtask

  task automatic get_b(input int hold);
    int waited = 0;
    bit valid;
    logic [1:0] response;
    axi_drive_point();
    s_axi_bready = (hold == 0);
    do begin
      @(posedge axi_aclk);
      valid = s_axi_bvalid;
      response = s_axi_bresp;
      if (++waited > AXI_LIMIT) stop("no write response");
    end while (!valid);
    if (hold > 0) begin
      repeat (hold) begin
        @(posedge axi_aclk);
        if (!s_axi_bvalid || s_axi_bresp !== response) fail("write response changed while bready was low");
      end
      axi_drive_point();
      s_axi_bready = 1;
      @(posedge axi_aclk);
      if (!s_axi_bvalid) fail("write response lost while bready was low");
    end
    axi_drive_point();
    s_axi_bready = 0;
    if (response !== 2'b00) fail($sformatf("bresp %0d, expected OKAY", response));
  endtask

  task automatic send_ar(input logic [11:0] address, output int taken_at);
    int waited = 0;
    bit ready;
    axi_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    do begin
      @(posedge axi_aclk);
      ready = s_axi_arready;
      if (++waited > AXI_LIMIT) stop($sformatf("arready stayed low for address %03h", address));
    end while (!ready);
    taken_at = axi_edges;
    axi_drive_point();
    s_axi_arvalid = 0;
  endtask

  task automatic get_r(input int hold, output logic [31:0] data);
    int waited = 0;
    bit valid;
    logic [1:0] response;
    axi_drive_point();
    s_axi_rready = (hold == 0);
    do begin
      @(posedge axi_aclk);
      valid = s_axi_rvalid;
      data = s_axi_rdata;
      response = s_axi_rresp;
      if (++waited > AXI_LIMIT) stop("no read data");
    end while (!valid);
    if (hold > 0) begin
      repeat (hold) begin
        @(posedge axi_aclk);
        if (!s_axi_rvalid || s_axi_rdata !== data || s_axi_rresp !== response) fail("read data changed while rready was low");
      end
      axi_drive_point();
      s_axi_rready = 1;
      @(posedge axi_aclk);
      if (!s_axi_rvalid) fail("read data lost while rready was low");
    end
    axi_drive_point();
    s_axi_rready = 0;
    if (response !== 2'b00) fail($sformatf("rresp %0d, expected OKAY", response));
  endtask

  // every access goes through this one process, to avoid Verilator copying the channel tasks into each caller
  int axi_command = 0;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic [3:0] command_strobe;
  int command_aw_delay;
  int command_w_delay;
  int command_hold;
  logic [31:0] command_reply;

  initial forever begin
    int aw_at;
    int w_at;
    wait (axi_command != 0);
    if (axi_command == 1) begin
      send_ar(command_address, read_taken_axi);
      get_r(command_hold, command_reply);
    end else begin
      fork
        begin
          repeat (command_aw_delay) @(posedge axi_aclk);
          send_aw(command_address, aw_at);
        end
        begin
          repeat (command_w_delay) @(posedge axi_aclk);
          send_w(command_data, command_strobe, w_at);
        end
      join
      write_done_clk = clk_edges;
      get_b(command_hold);
    end
    axi_command = 0;
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int aw_delay = 0, input int w_delay = 0, input int b_hold = 0);
    command_address = address;
    command_data = data;
    command_strobe = strobe;
    command_aw_delay = aw_delay;
    command_w_delay = w_delay;
    command_hold = b_hold;
    axi_command = 2;
    wait (axi_command == 0);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input int r_hold = 0);
    command_address = address;
    command_hold = r_hold;
    axi_command = 1;
    wait (axi_command == 0);
    data = command_reply;
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // resets
  task automatic pulse_core_reset(input int length);
    core_drive_point();
    rst_n = 0;
    repeat (length) @(posedge clk);
    core_drive_point();
    rst_n = 1;
  endtask

  task automatic pulse_axi_reset(input int length);
    axi_drive_point();
    axi_aresetn = 0;
    repeat (length) @(posedge axi_aclk);
    axi_drive_point();
    axi_aresetn = 1;
  endtask

  task automatic drive_bready(input bit level);
    axi_drive_point();
    s_axi_bready = level;
  endtask

  task automatic drive_rready(input bit level);
    axi_drive_point();
    s_axi_rready = level;
  endtask

  // expected core state
  int irq_enable = 0;
  int panel_valid = 0;
  int panel_rows = 0;
  int last_mode = 0;
  int expect_loop = 0;
  int expect_trailing = 0;
  int expect_wait = 0;
  int expect_job_cycles = 0;
  int start_edge = 0;

  task automatic forget_core();
    panel_valid = 0;
    panel_rows = 0;
    last_mode = 0;
    expect_loop = 0;
    expect_trailing = 0;
    expect_wait = 0;
    expect_job_cycles = 0;
  endtask

  task automatic forget_axi();
    irq_enable = 0;
  endtask

  // both streams start over at job k, with no beat expected until its START
  task automatic rewind(input int k);
    in_next = in_first[k];
    in_job_end = in_first[k];
    in_limit = in_first[job_count];
    out_next = out_first[k];
    out_job_end = out_first[k];
  endtask

  task automatic check_state(input int flags, input string what);
    logic [11:0] addresses [8];
    int values [8];
    addresses = '{ADDR_STATUS, ADDR_FLAGS, ADDR_IRQ_PENDING, ADDR_COLUMN_LOOP, ADDR_TRAILING, ADDR_WAIT, ADDR_JOB, ADDR_PANEL_ROWS};
    values = '{last_mode * STATUS_MODE + panel_valid * STATUS_PANEL_VALID, flags, flags & irq_enable, expect_loop,
               expect_trailing, expect_wait, expect_job_cycles, panel_rows};
    for (int i = 0; i < 8; i++) expect_reg(addresses[i], values[i], what);
    repeat (2) @(posedge axi_aclk);
    if (irq !== ((flags & irq_enable) != 0)) fail($sformatf("%s: irq is %b with FLAGS %02h and IRQ_ENABLE %02h", what, irq, flags, irq_enable));
  endtask

  task automatic check_defaults(input string what);
    logic [11:0] addresses [4];
    int values [4];
    addresses = '{ADDR_CONTROL, ADDR_ROWS, ADDR_NBLK, ADDR_IRQ_ENABLE};
    values = '{0, 512, 1, 0};
    for (int i = 0; i < 4; i++) expect_reg(addresses[i], values[i], what);
    check_state(0, what);
  endtask

  task automatic clear_flags(input int flags);
    axi_write(ADDR_FLAGS, flags);
  endtask

  task automatic set_irq_enable(input int enable);
    axi_write(ADDR_IRQ_ENABLE, enable);
    irq_enable = enable & FLAG_FIELDS;
  endtask

  // jobs
  task automatic start_job(input int k);
    int aw_at;
    int w_at;
    if (in_next != in_first[k]) fail($sformatf("job %0d: %0d matrix-in beats taken before its START, expected %0d", k, in_next, in_first[k]));
    if (out_next != out_first[k]) fail($sformatf("job %0d: %0d results-out beats given before its START, expected %0d", k, out_next, out_first[k]));
    if (job_mode[k]) axi_write(ADDR_NBLK, job_nblk[k]);
    axi_write(ADDR_ROWS, job_rows[k]);
    fork
      send_aw(ADDR_CONTROL, aw_at);
      send_w(job_mode[k] * 2 + 1, 4'hF, w_at);
    join
    start_edge = clk_edges;
    in_job_end = in_first[k + 1];
    out_job_end = out_first[k + 1];
    get_b(0);
  endtask

  task automatic wait_job(input int k);
    int limit;
    logic [31:0] flags;
    int waited = 0;
    bit done_seen = 0;
    limit = job_mode[k] ? job_nblk[k] * (2 * job_trailing[k] + 8 * job_rows[k]) + 40000 : 300 * job_rows[k] + 40000;
    forever begin
      repeat (64) @(posedge clk);
      waited += 64;
      axi_read(ADDR_FLAGS, flags);
      if (flags[0] && !done_seen) begin
        done_seen = 1;
        if (out_next < out_first[k + 1] - 2)
          fail($sformatf("job %0d: DONE set with %0d of %0d results-out beats given", k, out_next - out_first[k], out_first[k + 1] - out_first[k]));
      end
      if (done_seen && out_next >= out_first[k + 1]) break;
      if (waited > limit)
        stop($sformatf("job %0d not done after %0d cycles: FLAGS %02h, %0d of %0d beats in, %0d of %0d beats out", k, waited, flags,
                       in_next - in_first[k], in_first[k + 1] - in_first[k], out_next - out_first[k], out_first[k + 1] - out_first[k]));
    end
  endtask

  task automatic finish_job(input int k, input int extra_flags = 0);
    logic [31:0] value;
    int measured;
    repeat (32) @(posedge clk);
    if (in_next != in_first[k + 1]) fail($sformatf("job %0d took %0d matrix-in beats, expected %0d", k, in_next - in_first[k], in_first[k + 1] - in_first[k]));
    if (out_next != out_first[k + 1]) fail($sformatf("job %0d gave %0d results-out beats, expected %0d", k, out_next - out_first[k], out_first[k + 1] - out_first[k]));
    last_mode = job_mode[k];
    panel_valid = 1;
    if (job_mode[k] == 0) begin
      panel_rows = job_rows[k];
      expect_loop = job_loop[k];
    end else begin
      expect_trailing = job_trailing[k];
      axi_read(ADDR_WAIT, value);
      expect_wait = value;
    end
    measured = last_out_edge - start_edge;
    axi_read(ADDR_JOB, value);
    if (value + JOB_CYCLES_SLACK < measured || value > measured + JOB_CYCLES_SLACK)
      fail($sformatf("job %0d: JOB_CYCLES %0d, the bench counts %0d from START to the last beat", k, value, measured));
    expect_job_cycles = value;
    check_state(job_flags[k] | extra_flags, $sformatf("after job %0d", k));
    if (job_mode[k] == 0 && expect_loop > LOOP_LIMIT) fail($sformatf("job %0d: column loop of %0d cycles", k, expect_loop));
    clear_flags(32'hFFFF_FFFF);
    expect_reg(ADDR_FLAGS, 0, $sformatf("job %0d flags cleared", k));
  endtask

  int job_command = -1;
  int job_command_flags;

  initial forever begin
    wait (job_command >= 0);
    start_job(job_command);
    wait_job(job_command);
    finish_job(job_command, job_command_flags);
    job_command = -1;
  end

  task automatic run_job(input int k, input int extra_flags = 0);
    job_command_flags = extra_flags;
    job_command = k;
    wait (job_command < 0);
  endtask

  task automatic expect_busy(input string what);
    logic [31:0] status;
    axi_read(ADDR_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("%s: STATUS %02h, BUSY expected", what, status));
  endtask

  // a refused START leaves the core as it was, apart from ERROR
  task automatic refused_start(input int mode, input int rows, input int nblk, input string what);
    int taken = in_next;
    axi_write(ADDR_ROWS, rows);
    axi_write(ADDR_NBLK, nblk);
    axi_write(ADDR_CONTROL, mode * 2 + 1);
    repeat (8) @(posedge clk);
    expect_reg(ADDR_STATUS, last_mode * STATUS_MODE + panel_valid * STATUS_PANEL_VALID, what);
    repeat (120) @(posedge clk);
    if (in_next != taken) fail($sformatf("%s: %0d matrix-in beats taken", what, in_next - taken));
    check_state(FLAG_ERROR, what);
    clear_flags(FLAG_ERROR);
    expect_reg(ADDR_FLAGS, 0, {what, ", cleared"});
  endtask

  task automatic resets_now(input int core_length = CORE_RESET_CYCLES, input int axi_length = AXI_RESET_CYCLES);
    fork
      pulse_core_reset(core_length);
      pulse_axi_reset(axi_length);
    join
    forget_core();
    forget_axi();
  endtask

  task automatic reset_both(input int core_length = CORE_RESET_CYCLES, input int axi_length = AXI_RESET_CYCLES);
    @(posedge axi_aclk);
    fork
      pulse_core_reset(core_length);
      pulse_axi_reset(axi_length);
    join
    forget_core();
    forget_axi();
  endtask

  task automatic bring_up();
    drive_bready(0);
    drive_rready(0);
    repeat (4) @(posedge clk);
    reset_both(20, 6);
    repeat (4) @(posedge axi_aclk);
    rewind(0);
    monitors_on = 1;
    check_defaults("after reset");
  endtask

  // workload: sustained streams at 512 rows
  task automatic test_workload();
    int block_spacing;
    logic [31:0] loop_cycles;
    logic [31:0] trailing_cycles;
    logic [31:0] wait_cycles;
    load_case("workload");
    rewind(0);
    bring_up();
    set_irq_enable(FLAG_DONE);
    run_job(0);
    axi_read(ADDR_COLUMN_LOOP, loop_cycles);
    run_job(1);
    axi_read(ADDR_TRAILING, trailing_cycles);
    axi_read(ADDR_WAIT, wait_cycles);
    if (loop_cycles != job_loop[0]) fail($sformatf("COLUMN_LOOP_CYCLES %0d, the model gives %0d", loop_cycles, job_loop[0]));
    if (trailing_cycles != job_trailing[1]) fail($sformatf("TRAILING_CYCLES %0d, the model gives %0d", trailing_cycles, job_trailing[1]));

    // with free streams block 1 starts as soon as block 0 ends, and each block's first beat leaves a fixed
    // time after its end, so the first beats of the two blocks are one block period apart, which is
    // TRAILING_CYCLES plus the short gap between a block's done report and the next command
    block_spacing = out_taken_edge[out_first[1] + job_rows[1]] - out_taken_edge[out_first[1]];
    $display("block spacing %0d cycles, TRAILING_CYCLES %0d, WAIT_CYCLES %0d", block_spacing, trailing_cycles, wait_cycles);
    if (block_spacing < trailing_cycles || block_spacing > trailing_cycles + BLOCK_GAP_LIMIT)
      fail($sformatf("first beats of blocks 0 and 1 are %0d cycles apart, TRAILING_CYCLES is %0d", block_spacing, trailing_cycles));
    $display("FIGURE trailing_cycles %0d", trailing_cycles);
    $display("FIGURE column_loop_cycles %0d", loop_cycles);
  endtask

  // random valid on matrix-in, random ready on results-out
  task automatic test_stalls();
    load_case("stalls");
    rewind(0);
    bring_up();
    set_irq_enable(5'h1F);
    in_valid_percent = 50;
    out_ready_percent = 50;
    run_job(0);
    in_valid_percent = 70;
    out_ready_percent = 100;
    out_ready_pattern = 8'b1101_1111;
    run_job(1);
    rewind(1);
    in_valid_percent = 25;
    out_ready_percent = 35;
    out_ready_pattern = 8'hFF;
    run_job(1);
    rewind(1);
    in_valid_percent = 95;
    out_ready_percent = 20;
    run_job(1);
  endtask

  // waits between blocks at 32 rows
  task automatic test_waits();
    int free_wait;
    int held_wait;
    int starved_wait;
    int hold_cycles;
    load_case("rows32");
    rewind(0);
    bring_up();
    set_irq_enable(FLAG_DONE);
    run_job(0);
    run_job(1);
    free_wait = expect_wait;

    // results-out not ready from before block 0 leaves until 3,000 cycles after block 1 has ended
    rewind(1);
    out_hold = 1;
    start_job(1);
    while (!res_out_valid) @(posedge clk);
    hold_cycles = job_trailing[1] + 3000;
    repeat (hold_cycles) @(posedge clk);
    if (out_next != out_first[1]) fail("results-out beats taken while ready was low");
    out_hold = 0;
    wait_job(1);
    finish_job(1);
    held_wait = expect_wait;

    // matrix-in stops half way through block 1 until 2,000 cycles after block 0 has ended
    rewind(1);
    in_limit = in_first[1] + job_rows[1] + job_rows[1] / 2;
    start_job(1);
    while (in_next < in_limit) @(posedge clk);
    repeat (job_trailing[1] + 2000) @(posedge clk);
    in_limit = in_first[job_count];
    wait_job(1);
    finish_job(1);
    starved_wait = expect_wait;

    $display("WAIT_CYCLES %0d with free streams, %0d with results-out held, %0d with matrix-in starved", free_wait, held_wait, starved_wait);
    if (held_wait < free_wait + 3000 - BLOCK_GAP_LIMIT)
      fail($sformatf("WAIT_CYCLES grew from %0d to %0d with results-out held 3,000 cycles past a block", free_wait, held_wait));
    if (starved_wait < free_wait + 2000 - BLOCK_GAP_LIMIT - job_rows[1])
      fail($sformatf("WAIT_CYCLES grew from %0d to %0d with matrix-in starved 2,000 cycles past a block", free_wait, starved_wait));
  endtask

  // refused starts
  task automatic test_errors();
    load_case("rows32");
    rewind(0);
    bring_up();
    set_irq_enable(FLAG_ERROR);
    refused_start(1, 32, 1, "update without a panel");
    refused_start(0, 0, 1, "ROWS 0");
    refused_start(0, 16, 1, "ROWS 16");
    refused_start(0, 48, 1, "ROWS 48");
    refused_start(0, 544, 1, "ROWS 544");
    refused_start(0, 1023, 1, "ROWS 1023");
    run_job(0);

    // START while the update runs, first with the same job, then with a panel of another ROWS
    start_job(1);
    repeat (200) @(posedge clk);
    expect_busy("update running");
    axi_write(ADDR_CONTROL, 3);
    repeat (100) @(posedge clk);
    expect_reg(ADDR_FLAGS, FLAG_ERROR, "START during an update");
    axi_write(ADDR_ROWS, 64);
    axi_write(ADDR_CONTROL, 1);
    repeat (100) @(posedge clk);
    expect_busy("update running after two refused STARTs");
    expect_reg(ADDR_STATUS, STATUS_BUSY + STATUS_PANEL_VALID + STATUS_MODE, "update running");
    wait_job(1);
    finish_job(1, FLAG_ERROR);

    refused_start(1, 32, 0, "NBLK 0");
    refused_start(1, 64, 1, "update with ROWS 64 after a panel of 32");
    refused_start(1, 512, 2, "update with ROWS 512 after a panel of 32");

    // START during a panel
    rewind(0);
    start_job(0);
    repeat (50) @(posedge clk);
    expect_busy("panel running");
    axi_write(ADDR_CONTROL, 1);
    wait_job(0);
    finish_job(0, FLAG_ERROR);
    run_job(1);
  endtask

  // zero, tiny, huge and signed-zero columns, NaN and overflow
  task automatic test_special();
    load_case("special");
    rewind(0);
    bring_up();
    set_irq_enable(5'h1F);
    in_valid_percent = 80;
    out_ready_percent = 80;
    for (int k = 0; k < job_count; k++) run_job(k);
  endtask

  // one write and one read of a register, accepted in cycles that the bench moves
  task automatic read_against_write(input logic [11:0] address, input logic [31:0] old_value, input logic [31:0] new_value,
                                    input int read_delay, inout int same_cycle_hits);
    logic [31:0] data;
    int ar_at;
    int aw_at;
    int w_at;
    fork
      begin
        fork
          send_aw(address, aw_at);
          send_w(new_value, 4'hF, w_at);
        join
        get_b(0);
      end
      begin
        repeat (read_delay) @(posedge axi_aclk);
        send_ar(address, ar_at);
        get_r(0, data);
      end
    join
    aw_at = aw_at > w_at ? aw_at : w_at;
    if (ar_at == aw_at) begin
      same_cycle_hits++;
      if (data !== old_value) fail($sformatf("read of %03h with a write in the same cycle returns %08h, expected %08h", address, data, old_value));
    end else if (ar_at < aw_at && data !== old_value) begin
      fail($sformatf("read of %03h taken before a write returns %08h, expected %08h", address, data, old_value));
    end
  endtask

  // AXI4-Lite registers
  task automatic test_registers();
    logic [31:0] data;
    int hits = 0;
    int aw_at;
    int w_at;
    load_case("rows32");
    rewind(0);
    bring_up();

    // unused addresses
    expect_reg(12'h01C, 0, "unused address");
    expect_reg(12'h034, 0, "unused address");
    expect_reg(12'h100, 0, "unused address");
    expect_reg(12'hFFC, 0, "unused address");

    // fields and unlisted bits
    axi_write(ADDR_ROWS, 32'hFFFF_FFFF);
    expect_reg(ADDR_ROWS, 32'h3FF, "ROWS all ones");
    axi_write(ADDR_ROWS, 32'h0000_0155);
    expect_reg(ADDR_ROWS, 32'h155, "ROWS pattern");
    axi_write(ADDR_ROWS, 32'h0000_02AA);
    expect_reg(ADDR_ROWS, 32'h2AA, "ROWS pattern");
    axi_write(ADDR_NBLK, 32'hFFFF_FFFF);
    expect_reg(ADDR_NBLK, 32'hFFFF, "NBLK all ones");
    axi_write(ADDR_NBLK, 32'h0001_5A5A);
    expect_reg(ADDR_NBLK, 32'h5A5A, "NBLK pattern");
    axi_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(ADDR_IRQ_ENABLE, 32'h17, "IRQ_ENABLE all ones");
    axi_write(ADDR_IRQ_ENABLE, 32'h0000_000A);
    expect_reg(ADDR_IRQ_ENABLE, 32'h02, "IRQ_ENABLE pattern");
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_reg(ADDR_CONTROL, 32'h2, "CONTROL with MODE");
    axi_write(ADDR_CONTROL, 0);
    expect_reg(ADDR_CONTROL, 0, "CONTROL cleared");

    // read-only and unused addresses ignore writes
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDR_IRQ_PENDING, 32'hFFFF_FFFF);
    axi_write(ADDR_COLUMN_LOOP, 32'hFFFF_FFFF);
    axi_write(ADDR_TRAILING, 32'hFFFF_FFFF);
    axi_write(ADDR_WAIT, 32'hFFFF_FFFF);
    axi_write(ADDR_JOB, 32'hFFFF_FFFF);
    axi_write(ADDR_PANEL_ROWS, 32'hFFFF_FFFF);
    axi_write(12'h01C, 32'hFFFF_FFFF);
    axi_write(12'h104, 32'hFFFF_FFFF);
    expect_reg(12'h01C, 0, "unused address after a write");
    expect_reg(ADDR_ROWS, 32'h2AA, "ROWS after writes elsewhere");
    expect_reg(ADDR_NBLK, 32'h5A5A, "NBLK after writes elsewhere");
    irq_enable = 32'h02;
    check_state(0, "read-only registers after writes");

    // byte strobes
    axi_write(ADDR_ROWS, 0);
    axi_write(ADDR_ROWS, 32'hFFFF_FFFF, 4'b0001);
    expect_reg(ADDR_ROWS, 32'h0FF, "ROWS byte 0");
    axi_write(ADDR_ROWS, 32'hFFFF_FFFF, 4'b0010);
    expect_reg(ADDR_ROWS, 32'h3FF, "ROWS byte 1");
    axi_write(ADDR_ROWS, 0, 4'b1100);
    expect_reg(ADDR_ROWS, 32'h3FF, "ROWS bytes 2 and 3");
    axi_write(ADDR_ROWS, 0, 4'b0010);
    expect_reg(ADDR_ROWS, 32'h0FF, "ROWS byte 1 cleared");
    axi_write(ADDR_ROWS, 0, 4'b0000);
    expect_reg(ADDR_ROWS, 32'h0FF, "ROWS no strobe");
    axi_write(ADDR_NBLK, 32'h0000_1234);
    axi_write(ADDR_NBLK, 32'h0000_AB00, 4'b0010);
    expect_reg(ADDR_NBLK, 32'hAB34, "NBLK byte 1");
    axi_write(ADDR_NBLK, 32'h0000_00CD, 4'b0001);
    expect_reg(ADDR_NBLK, 32'hABCD, "NBLK byte 0");
    axi_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110);
    expect_reg(ADDR_IRQ_ENABLE, 32'h02, "IRQ_ENABLE without byte 0");
    axi_write(ADDR_ROWS, 32);
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b1110);
    repeat (40) @(posedge clk);
    expect_reg(ADDR_CONTROL, 0, "CONTROL without byte 0");
    expect_reg(ADDR_STATUS, 0, "START without its byte strobe");
    if (in_next != 0) fail("a write without the START byte took matrix-in beats");

    // address and data in either order, with the response held back
    fork
      send_aw(ADDR_NBLK, aw_at);
      begin
        repeat (4) @(posedge axi_aclk);
        axi_read(ADDR_NBLK, data);
        if (data !== 32'hABCD) fail($sformatf("NBLK reads %08h with only its write address taken", data));
        send_w(32'h0000_0077, 4'hF, w_at);
      end
    join
    get_b(5);
    expect_reg(ADDR_NBLK, 32'h77, "NBLK written address first");
    fork
      send_w(32'h0000_0123, 4'hF, w_at);
      begin
        repeat (4) @(posedge axi_aclk);
        axi_read(ADDR_NBLK, data);
        if (data !== 32'h77) fail($sformatf("NBLK reads %08h with only its write data taken", data));
        send_aw(ADDR_NBLK, aw_at);
      end
    join
    get_b(3);
    expect_reg(ADDR_NBLK, 32'h123, "NBLK written data first");
    axi_write(ADDR_ROWS, 32'h60, 4'hF, 2, 0, 1);
    axi_write(ADDR_ROWS, 32'h80, 4'hF, 0, 3, 7);
    axi_read(ADDR_ROWS, data, 6);
    if (data !== 32'h80) fail($sformatf("ROWS reads %08h after a held read, expected 00000080", data));

    // a read and a write of one register in one cycle, with the write response of the write before held
    // for 0 to 3 cycles to move the two channels against each other
    for (int hold = 0; hold < 4; hold++) begin
      for (int delay = 0; delay < 3; delay++) begin
        axi_write(ADDR_NBLK, 32'h100 + delay, 4'hF, 0, 0, hold);
        read_against_write(ADDR_NBLK, 32'h100 + delay, 32'h200 + delay, delay, hits);
        expect_reg(ADDR_NBLK, 32'h200 + delay, "NBLK after a read against a write");
      end
    end
    if (hits == 0) fail("no read met a write of the same register in one cycle");

    // W1C
    irq_enable = 0;
    axi_write(ADDR_IRQ_ENABLE, 0);
    axi_write(ADDR_NBLK, 1);
    refused_start(0, 16, 1, "ROWS 16 for W1C");
    axi_write(ADDR_ROWS, 0);
    axi_write(ADDR_CONTROL, 1);
    repeat (40) @(posedge clk);
    expect_reg(ADDR_FLAGS, FLAG_ERROR, "ERROR set");
    hits = 0;
    read_against_write(ADDR_FLAGS, FLAG_ERROR, FLAG_ERROR, 0, hits);
    expect_reg(ADDR_FLAGS, 0, "FLAGS after W1C met by a read");
    run_job(0);
    axi_write(ADDR_ROWS, 0);
    axi_write(ADDR_CONTROL, 1);
    repeat (40) @(posedge clk);
    expect_reg(ADDR_FLAGS, FLAG_ERROR, "ERROR set again");

    // interrupt enable
    repeat (4) @(posedge axi_aclk);
    if (irq !== 0) fail("irq high with IRQ_ENABLE clear");
    expect_reg(ADDR_IRQ_PENDING, 0, "IRQ_PENDING with IRQ_ENABLE clear");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      set_irq_enable(1 << bit_index);
      repeat (4) @(posedge axi_aclk);
      expect_reg(ADDR_IRQ_PENDING, FLAG_ERROR & (1 << bit_index), "IRQ_PENDING");
      repeat (2) @(posedge axi_aclk);
      if (irq !== (bit_index == 1)) fail($sformatf("irq is %b with IRQ_ENABLE %02h and FLAGS ERROR", irq, 1 << bit_index));
    end
    set_irq_enable(FLAG_ERROR);
    axi_write(ADDR_FLAGS, 32'hFFFF_FFE0);
    axi_write(ADDR_FLAGS, FLAG_DONE);
    expect_reg(ADDR_FLAGS, FLAG_ERROR, "FLAGS after writes of other bits");
    axi_write(ADDR_FLAGS, FLAG_ERROR);
    repeat (4) @(posedge axi_aclk);
    if (irq !== 0) fail("irq stays high after its flag was cleared");
    expect_reg(ADDR_FLAGS, 0, "FLAGS after W1C");
    expect_reg(ADDR_IRQ_PENDING, 0, "IRQ_PENDING after W1C");

    // a job with its interrupt
    set_irq_enable(FLAG_DONE);
    start_job(1);
    while (irq !== 1'b1) begin
      @(posedge axi_aclk);
      if (clk_edges > start_edge + 4 * job_trailing[1] * job_nblk[1] + 20000) stop("no irq at the end of the update");
    end
    if (out_next < out_first[2] - 2) fail("irq rose before the results-out stream had ended");
    wait_job(1);
    finish_job(1);
    repeat (4) @(posedge axi_aclk);
    if (irq !== 0) fail("irq stays high after DONE was cleared");
  endtask

  // listed bits of each register
  function automatic logic [31:0] listed_bits(input logic [11:0] address);
    case (address)
      ADDR_CONTROL: return 32'h3;
      ADDR_ROWS: return 32'h3FF;
      ADDR_NBLK: return 32'hFFFF;
      ADDR_IRQ_ENABLE: return FLAG_FIELDS;
      ADDR_STATUS: return 32'h7;
      ADDR_FLAGS: return FLAG_FIELDS;
      ADDR_IRQ_PENDING: return FLAG_FIELDS;
      ADDR_COLUMN_LOOP: return 32'hFFFF;
      ADDR_TRAILING: return 32'hFFFF_FFFF;
      ADDR_WAIT: return 32'hFFFF_FFFF;
      ADDR_JOB: return 32'hFFFF_FFFF;
      ADDR_PANEL_ROWS: return 32'h3FF;
      default: return 0;
    endcase
  endfunction

  task automatic check_every_register(input int control, input int rows, input int nblk, input int flags, input string what);
    logic [11:0] addresses [12];
    int values [12];
    logic [31:0] data;
    logic [31:0] unlisted;
    addresses = '{ADDR_CONTROL, ADDR_ROWS, ADDR_NBLK, ADDR_IRQ_ENABLE, ADDR_STATUS, ADDR_FLAGS, ADDR_IRQ_PENDING,
                  ADDR_COLUMN_LOOP, ADDR_TRAILING, ADDR_WAIT, ADDR_JOB, ADDR_PANEL_ROWS};
    values = '{control, rows, nblk, irq_enable, last_mode * STATUS_MODE + panel_valid * STATUS_PANEL_VALID, flags,
               flags & irq_enable, expect_loop, expect_trailing, expect_wait, expect_job_cycles, panel_rows};
    for (int i = 0; i < 12; i++) begin
      axi_read(addresses[i], data);
      unlisted = data & ~listed_bits(addresses[i]);
      if (unlisted != 0)
        fail($sformatf("%s: register %03h reads %08h, with bits %08h that its fields do not list", what, addresses[i], data, unlisted));
      else if (data !== values[i])
        fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addresses[i], data, values[i]));
    end
    repeat (2) @(posedge axi_aclk);
    if (irq !== ((flags & irq_enable) != 0)) fail($sformatf("%s: irq is %b with FLAGS %02h and IRQ_ENABLE %02h", what, irq, flags, irq_enable));
  endtask

  // all ones, then all zeros, to every register
  task automatic test_register_bits();
    logic [11:0] addresses [12];
    logic [31:0] patterns [2];
    int control;
    int rows;
    int nblk;
    int flags = 0;
    load_case("rows32");
    rewind(0);
    bring_up();
    run_job(0);
    run_job(1);
    control = job_mode[1] * 2;
    rows = job_rows[1];
    nblk = job_nblk[1];
    check_every_register(control, rows, nblk, flags, "after a panel and an update");

    // ROWS and NBLK go first, so that both hold 0 when CONTROL takes all ones and its START is refused
    addresses = '{ADDR_ROWS, ADDR_NBLK, ADDR_CONTROL, ADDR_IRQ_ENABLE, ADDR_STATUS, ADDR_FLAGS, ADDR_IRQ_PENDING,
                  ADDR_COLUMN_LOOP, ADDR_TRAILING, ADDR_WAIT, ADDR_JOB, ADDR_PANEL_ROWS};
    patterns = '{32'hFFFF_FFFF, 32'h0};
    for (int i = 0; i < 12; i++) begin
      for (int p = 0; p < 2; p++) begin
        axi_write(addresses[i], patterns[p]);
        case (addresses[i])
          ADDR_CONTROL: begin
            control = patterns[p] & 32'h2;
            if (patterns[p][0]) flags |= FLAG_ERROR;
          end
          ADDR_ROWS: rows = patterns[p] & 32'h3FF;
          ADDR_NBLK: nblk = patterns[p] & 32'hFFFF;
          ADDR_IRQ_ENABLE: irq_enable = patterns[p] & FLAG_FIELDS;
          ADDR_FLAGS: flags &= ~patterns[p];
          default: ;
        endcase
        repeat (40) @(posedge clk);
        check_every_register(control, rows, nblk, flags, $sformatf("after %08h written to %03h", patterns[p], addresses[i]));
      end
    end

    // the engine still runs
    rewind(1);
    run_job(1);
  endtask

  // core reset alone, with the AXI port in use
  task automatic after_core_reset(input string what);
    rewind(0);
    forget_core();
    check_state(0, what);
    repeat (200) @(posedge clk);
    if (in_next != 0 || out_next != 0) fail($sformatf("%s: streams moved after the core reset", what));
    expect_reg(ADDR_STATUS, 0, {what, ", later"});
  endtask

  task automatic core_reset_now(input string what);
    logic [31:0] data;
    pulse_core_reset(CORE_RESET_CYCLES);
    rewind(0);
    forget_core();
    axi_read(ADDR_STATUS, data);
    if (data !== 0) fail($sformatf("%s: STATUS reads %08h in the first cycle after the core reset", what, data));
    check_state(0, what);
    repeat (200) @(posedge clk);
    if (in_next != 0 || out_next != 0) fail($sformatf("%s: streams moved after the core reset", what));
    expect_reg(ADDR_STATUS, 0, {what, ", later"});
  endtask

  task automatic test_core_reset();
    int ar_at;
    logic [31:0] data;
    load_case("rows32");
    rewind(0);
    bring_up();
    set_irq_enable(5'h1F);
    axi_write(ADDR_NBLK, 3);

    // during an update, then the panel is gone
    run_job(0);
    start_job(1);
    while (in_next < in_first[1] + job_rows[1] + 8) @(posedge clk);
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      begin
        repeat (6) @(posedge clk);
        axi_read(ADDR_STATUS, data);
        if (data !== 0) fail($sformatf("STATUS reads %08h during the core reset", data));
      end
    join
    rewind(0);
    forget_core();
    axi_read(ADDR_PANEL_ROWS, data);
    if (data !== 0) fail($sformatf("PANEL_ROWS reads %08h in the first cycle after the core reset", data));
    check_state(0, "core reset during an update");
    expect_reg(ADDR_ROWS, 32, "ROWS kept over a core reset");
    expect_reg(ADDR_NBLK, 3, "NBLK kept over a core reset");
    expect_reg(ADDR_IRQ_ENABLE, 5'h17, "IRQ_ENABLE kept over a core reset");
    refused_start(1, 32, 3, "update after a core reset");

    // during matrix-in of a panel
    start_job(0);
    while (in_next < in_first[0] + 20) @(posedge clk);
    core_reset_now("core reset during matrix-in");

    // START written inside the core reset, up to its last AXI cycle
    for (int early = 0; early < 4; early++) begin
      int start_at;
      axi_write(ADDR_ROWS, 32);
      @(posedge axi_aclk);
      fork
        pulse_core_reset(CORE_RESET_CYCLES);
        begin
          repeat (CORE_RESET_CYCLES / 2 - 2 - early) @(posedge axi_aclk);
          axi_write(ADDR_CONTROL, 1);
          start_at = write_done_clk;
        end
      join
      if (start_at > clk_edges) fail($sformatf("START %0d could not be placed inside the core reset", early));
      rewind(0);
      repeat (200) @(posedge clk);
      if (in_next != 0) fail($sformatf("a START %0d AXI cycles before the end of a core reset started a job", early));
      check_state(0, $sformatf("START %0d AXI cycles before the end of a core reset", early));
    end

    // during the factorization, with a read held across the reset
    start_job(0);
    while (in_next < in_first[1]) @(posedge clk);
    repeat (100) @(posedge clk);
    if (out_next != out_first[0]) note("results-out started within 100 cycles of the last matrix-in beat");
    fork
      begin
        send_ar(ADDR_STATUS, ar_at);
        get_r(16, data);
      end
      begin
        repeat (2) @(posedge axi_aclk);
        pulse_core_reset(CORE_RESET_CYCLES);
        rewind(0);
      end
    join
    after_core_reset("core reset during the factorization");

    // during results-out
    start_job(0);
    while (out_next < out_first[0] + 10) @(posedge clk);
    core_reset_now("core reset during results-out");

    // a clean panel and update afterwards
    axi_write(ADDR_NBLK, 3);
    run_job(0);
    run_job(1);
  endtask

  // AXI reset alone during jobs
  task automatic test_axi_reset();
    int aw_at;
    int w_at;
    int ar_at;
    logic [31:0] data;
    load_case("rows32");
    rewind(0);
    bring_up();
    run_job(0);
    set_irq_enable(5'h1F);

    // a write in flight during an update
    start_job(1);
    repeat (100) @(posedge clk);
    axi_write(ADDR_CONTROL, 3);
    repeat (20) @(posedge clk);
    drive_bready(0);
    fork
      send_aw(ADDR_IRQ_ENABLE, aw_at);
      send_w(0, 4'hF, w_at);
    join
    @(posedge axi_aclk);
    pulse_axi_reset(AXI_RESET_CYCLES);
    forget_axi();
    drive_bready(1);
    axi_read(ADDR_ROWS, data);
    if (data !== 512) fail($sformatf("ROWS reads %08h in the first cycle after the AXI reset", data));
    drive_bready(1);
    expect_reg(ADDR_CONTROL, 0, "CONTROL after the AXI reset");
    expect_reg(ADDR_NBLK, 1, "NBLK after the AXI reset");
    expect_reg(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after the AXI reset");
    repeat (20) @(posedge axi_aclk);
    if (s_axi_bvalid) fail("a write response from before the AXI reset");
    drive_bready(0);
    if (irq !== 0) fail("irq high after the AXI reset cleared IRQ_ENABLE");
    expect_busy("update after the AXI reset");
    wait_job(1);
    finish_job(1, FLAG_ERROR);

    // a read in flight during a panel, and an access in the first cycle after the reset
    rewind(0);
    start_job(0);
    while (in_next < in_first[0] + 30) @(posedge clk);
    send_ar(ADDR_STATUS, ar_at);
    drive_rready(0);
    repeat (3) @(posedge axi_aclk);
    pulse_axi_reset(AXI_RESET_CYCLES);
    axi_write(ADDR_IRQ_ENABLE, FLAG_DONE);
    irq_enable = FLAG_DONE;
    drive_rready(1);
    repeat (10) @(posedge axi_aclk);
    drive_rready(0);
    expect_reg(ADDR_IRQ_ENABLE, FLAG_DONE, "IRQ_ENABLE written in the first cycle after the AXI reset");
    wait_job(0);
    finish_job(0);

    // AXI reset against a W1C of FLAGS, in each cycle of its crossing
    for (int delay = 0; delay < 4; delay++) begin
      axi_write(ADDR_ROWS, 0);
      axi_write(ADDR_CONTROL, 1);
      repeat (40) @(posedge clk);
      expect_reg(ADDR_FLAGS, FLAG_ERROR, "ERROR before the W1C");
      fork
        send_aw(ADDR_FLAGS, aw_at);
        send_w(FLAG_DONE, 4'hF, w_at);
      join
      repeat (delay) @(posedge clk);
      pulse_axi_reset(AXI_RESET_CYCLES);
      forget_axi();
      drive_bready(1);
      repeat (4) @(posedge axi_aclk);
      drive_bready(0);
      expect_reg(ADDR_FLAGS, FLAG_ERROR, $sformatf("FLAGS after an AXI reset %0d cycles after a W1C of DONE", delay));
      clear_flags(FLAG_ERROR);
    end

    rewind(1);
    axi_write(ADDR_IRQ_ENABLE, FLAG_DONE);
    irq_enable = FLAG_DONE;
    run_job(1);
  endtask

  // both resets from a random start, and across register transfers
  task automatic random_start(input int cycles);
    monitors_on = 0;
    random_inputs = 1;
    repeat (cycles) @(posedge axi_aclk);
    random_inputs = 0;
    axi_drive_point();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      pulse_axi_reset(AXI_RESET_CYCLES);
      begin
        // a beat already in the results-out register can still be taken up to the edge at which
        // the core reset acts, so the monitors start on the first edge that must be quiet
        repeat (RESET_LATENCY + 1) @(posedge clk);
        monitors_on = 1;
      end
    join
    forget_core();
    forget_axi();
    rewind(0);
  endtask

  task automatic test_both_resets();
    int aw_at;
    int w_at;
    int ar_at;
    logic [31:0] data;
    load_case("rows32");
    random_state ^= seed * 32'h9E37_79B9;
    rewind(0);
    for (int round = 0; round < 3; round++) begin
      random_start(200 + 150 * round);
      axi_read(ADDR_ROWS, data);
      if (data !== 512) fail($sformatf("ROWS reads %08h in the first cycle after both resets", data));
      check_defaults($sformatf("both resets from random start %0d", round));
      axi_write(ADDR_NBLK, 3);
      run_job(0);
    end
    run_job(1);

    // both resets against a read of a core register
    for (int delay = 0; delay < 6; delay++) begin
      rewind(0);
      axi_write(ADDR_ROWS, 0);
      axi_write(ADDR_CONTROL, 1);
      repeat (40) @(posedge clk);
      drive_rready(1);
      send_ar(ADDR_FLAGS, ar_at);
      repeat (delay) @(posedge clk);
      resets_now();
      drive_rready(0);
      rewind(0);
      check_defaults($sformatf("both resets %0d clk cycles after a read of FLAGS", delay));
    end

    // against START, whose job must not survive
    for (int delay = 0; delay < 6; delay++) begin
      rewind(0);
      axi_write(ADDR_ROWS, 32);
      drive_bready(1);
      fork
        send_aw(ADDR_CONTROL, aw_at);
        send_w(1, 4'hF, w_at);
      join
      in_job_end = in_first[1];
      out_job_end = out_first[1];
      repeat (delay) @(posedge clk);
      resets_now();
      drive_bready(0);
      rewind(0);
      repeat (100) @(posedge clk);
      if (in_next != 0) fail($sformatf("a job started by a START %0d clk cycles before both resets ran on", delay));
      check_defaults($sformatf("both resets %0d clk cycles after START", delay));
    end

    // against a W1C of FLAGS
    for (int delay = 0; delay < 6; delay++) begin
      axi_write(ADDR_ROWS, 0);
      axi_write(ADDR_CONTROL, 1);
      repeat (40) @(posedge clk);
      drive_bready(1);
      fork
        send_aw(ADDR_FLAGS, aw_at);
        send_w(FLAG_ERROR, 4'hF, w_at);
      join
      repeat (delay) @(posedge clk);
      resets_now();
      drive_bready(0);
      rewind(0);
      check_defaults($sformatf("both resets %0d clk cycles after a W1C of FLAGS", delay));
    end

    axi_write(ADDR_NBLK, 3);
    run_job(0);
    run_job(1);
  endtask

  // AXI edge on the other core phase
  task automatic test_phase();
    load_case("rows32");
    rewind(0);
    bring_up();
    set_irq_enable(5'h1F);
    in_valid_percent = 90;
    out_ready_percent = 90;
    run_job(0);
    refused_start(0, 48, 1, "ROWS 48");
    run_job(1);
    rewind(1);
    run_job(1);
  endtask

  initial begin
    #(0.01);
    $display("test %s, clk %0d ps, axi_aclk phase %0d offset %0d ps, seed %0d", test_name, 2 * half_ps, axi_phase, axi_offset_ps, seed);
    if (axi_offset_ps < -100 || axi_offset_ps > 100) stop("axi_offset_ps must lie within 100 ps of the clk edge");
    if (axi_phase != 0 && axi_phase != 1) stop("axi_phase must be 0 or 1");
    random_state ^= seed * 32'h0101_0101 + 1;
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "waits": test_waits();
      "errors": test_errors();
      "special": test_special();
      "registers": begin
        test_registers();
        test_register_bits();
      end
      "register_bits": test_register_bits();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "both_resets": test_both_resets();
      "phase": test_phase();
      default: stop($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    $display("test %s: %0d clk cycles, %0d results-out beats checked, %0d differ, %0d notes", test_name, clk_edges, out_checked,
             out_mismatches, notes);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
