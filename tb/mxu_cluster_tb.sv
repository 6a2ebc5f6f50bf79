// Self-checking testbench of the Snowfall-MXU cluster
module mxu_cluster_tb;

  import mxu_bench_pkg::*;

  // Ports
  bit core_clk = 1'b0;
  bit apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic [31:0] act_tdata;
  logic act_tvalid;
  wire act_tready;
  logic act_tlast;
  logic [63:0] wgt_tdata;
  logic wgt_tvalid;
  wire wgt_tready;
  logic wgt_tlast;
  wire [63:0] out_tdata;
  wire out_tvalid;
  logic out_tready;
  wire out_tlast;

  mxu_cluster dut (
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .act_tdata(act_tdata),
    .act_tvalid(act_tvalid),
    .act_tready(act_tready),
    .act_tlast(act_tlast),
    .wgt_tdata(wgt_tdata),
    .wgt_tvalid(wgt_tvalid),
    .wgt_tready(wgt_tready),
    .wgt_tlast(wgt_tlast),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .out_tlast(out_tlast)
  );

  // Run settings
  // Every variable gets a value at time 0, because gate-level runs fill uninitialised bench variables at random.
  string test_name;
  int seed;
  real core_period;
  real apb_phase;
  real reset_length;
  random_source rng;
  random_source act_rng;
  random_source wgt_rng;
  random_source out_rng;
  random_source apb_rng;
  register_model registers;
  longint cycle = 0;
  int errors = 0;
  int next_layer_id = 1;
  bit checks_on = 1'b0;
  bit scramble_inputs = 1'b0;

  // Inputs change this far into the core cycle
  localparam real DRIVE_DELAY = 0.3;

  // Delays are written in ns, whatever the time unit
  function automatic realtime ns(real value);
    return value * 1ns;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [cycle %0d, %0t] %s", cycle, $realtime, message);
    if (errors >= 30) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  always @(negedge core_clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------
  // Held events

  // A collision run holds back one event at the pins (an output beat, a weight packet or a vector),
  // releases it at a chosen core cycle and records the cycle of its transfer.
  typedef enum {HELD_NONE, HELD_OUTPUT, HELD_WEIGHTS, HELD_VECTORS} held_t;

  held_t held_watch = HELD_NONE;
  longint held_take_cycle = 0;
  longint apb_setup_cycle = 0;
  int hold_layer = 0;

  function automatic void held_taken(held_t kind);
    if (held_watch == kind) begin
      held_take_cycle = cycle;
      held_watch = HELD_NONE;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Activation driver

  vector_entry_t act_queue[$];
  vector_entry_t act_current;
  bit act_busy = 1'b0;
  bit act_flush = 1'b0;
  int act_wait = 0;
  longint vectors_taken = 0;
  longint vectors_owed = 0;

  longint first_vector_cycle[int];
  longint last_vector_cycle[int];
  longint first_beat_cycle[int];
  longint last_beat_cycle[int];

  function automatic int tile_key(int layer, int tile);
    return layer * 4096 + tile;
  endfunction

  longint previous_vector_cycle = 0;
  longint longest_stall[int];
  longint longest_stall_at[int];

  function automatic void vector_taken(vector_entry_t entry);
    int key;
    key = tile_key(entry.layer, entry.tile);
    vectors_taken++;
    vectors_owed--;
    if (entry.tile_first && entry.tile > 0 && last_vector_cycle.exists(tile_key(entry.layer, entry.tile - 1))
        && cycle - last_vector_cycle[tile_key(entry.layer, entry.tile - 1)] < entry.drain_cycles)
      fail($sformatf("layer %0d output tile %0d started %0d cycles after the previous tile's last vector, before its drain of %0d words",
                     entry.layer, entry.tile, cycle - last_vector_cycle[tile_key(entry.layer, entry.tile - 1)],
                     entry.drain_cycles));
    if (entry.tile_first) begin
      first_vector_cycle[key] = cycle;
      longest_stall[key] = 0;
      longest_stall_at[key] = cycle;
    end else if (longest_stall.exists(key) && cycle - previous_vector_cycle - 1 > longest_stall[key]) begin
      longest_stall[key] = cycle - previous_vector_cycle - 1;
      longest_stall_at[key] = previous_vector_cycle;
    end
    if (entry.tile_last)
      last_vector_cycle[key] = cycle;
    previous_vector_cycle = cycle;
  endfunction

  initial begin : act_driver
    act_tvalid = 1'b0;
    act_tdata = '0;
    act_tlast = 1'b0;
    forever begin
      @(posedge core_clk);
      if (checks_on && core_rst_n === 1'b1 && act_tready === 1'b1 && vectors_owed == 0)
        fail("act_tready high with no started layer waiting for vectors");
      if (act_busy && act_tvalid === 1'b1 && act_tready === 1'b1 && core_rst_n === 1'b1) begin
        vector_taken(act_current);
        held_taken(HELD_VECTORS);
        act_busy = 1'b0;
        act_wait = 0;
      end
      if (act_flush) begin
        act_queue.delete();
        act_busy = 1'b0;
        act_wait = 0;
        act_flush = 1'b0;
      end
      if (!act_busy && act_queue.size() > 0) begin
        if (act_wait < act_queue[0].gap) begin
          act_wait++;
        end else begin
          act_current = act_queue.pop_front();
          act_busy = 1'b1;
          act_wait = 0;
        end
      end
      #(ns(core_period * DRIVE_DELAY));
      if (scramble_inputs) begin
        act_tvalid = act_rng.chance(50) ? 1'bx : 1'(act_rng.next());
        act_tdata = act_rng.chance(50) ? 'x : act_rng.next();
        act_tlast = 1'bx;
      end else begin
        act_tvalid = act_busy;
        act_tdata = act_busy ? act_current.data : act_rng.next();
        act_tlast = act_busy ? act_current.last : 1'(act_rng.next());
      end
    end
  end

  // ---------------------------------------------------------------------
  // Weight driver

  weight_entry_t wgt_queue[$];
  weight_entry_t wgt_current;
  bit wgt_busy = 1'b0;
  bit wgt_flush = 1'b0;
  int wgt_wait = 0;
  longint beats_taken = 0;

  initial begin : wgt_driver
    wgt_tvalid = 1'b0;
    wgt_tdata = '0;
    wgt_tlast = 1'b0;
    forever begin
      @(posedge core_clk);
      if (wgt_busy && wgt_tvalid === 1'b1 && wgt_tready === 1'b1 && core_rst_n === 1'b1) begin
        beats_taken++;
        held_taken(HELD_WEIGHTS);
        wgt_busy = 1'b0;
        wgt_wait = 0;
      end
      if (wgt_flush) begin
        wgt_queue.delete();
        wgt_busy = 1'b0;
        wgt_wait = 0;
        wgt_flush = 1'b0;
      end
      if (!wgt_busy && wgt_queue.size() > 0) begin
        if (wgt_wait < wgt_queue[0].gap) begin
          wgt_wait++;
        end else begin
          wgt_current = wgt_queue.pop_front();
          wgt_busy = 1'b1;
          wgt_wait = 0;
        end
      end
      #(ns(core_period * DRIVE_DELAY));
      if (scramble_inputs) begin
        wgt_tvalid = wgt_rng.chance(50) ? 1'bx : 1'(wgt_rng.next());
        wgt_tdata = wgt_rng.chance(50) ? 'x : wgt_rng.next64();
        wgt_tlast = 1'bx;
      end else begin
        wgt_tvalid = wgt_busy;
        wgt_tdata = wgt_busy ? wgt_current.data : wgt_rng.next64();
        wgt_tlast = wgt_busy ? wgt_current.last : 1'(wgt_rng.next());
      end
    end
  end

  function automatic bit weights_idle();
    return wgt_queue.size() == 0 && !wgt_busy;
  endfunction

  function automatic bit vectors_idle();
    return act_queue.size() == 0 && !act_busy;
  endfunction

  // ---------------------------------------------------------------------
  // Output sink and scoreboard

  typedef enum {READY_ALWAYS, READY_RANDOM, READY_STRETCH, READY_LOW, READY_THIRD, READY_HOLD} ready_mode_t;

  output_entry_t expected[$];
  ready_mode_t ready_mode = READY_LOW;
  int ready_percent = 100;
  int stretch_left = 0;
  bit stretch_level = 1'b0;
  int third_count = 0;
  longint beats_out = 0;

  function automatic void output_taken(bit [63:0] data, bit last);
    output_entry_t entry;
    string channels;
    int key;
    beats_out++;
    if (expected.size() == 0) begin
      fail($sformatf("extra output beat %016h (tlast %0b) with nothing expected", data, last));
      return;
    end
    entry = expected.pop_front();
    key = tile_key(entry.layer, entry.tile);
    if (entry.position == 0 && entry.beat == 0)
      first_beat_cycle[key] = cycle;
    if (entry.last)
      last_beat_cycle[key] = cycle;
    if (data !== entry.data) begin
      channels = "";
      for (int i = 0; i < 8; i++)
        if (data[8*i +: 8] !== entry.data[8*i +: 8])
          channels = {channels, $sformatf(" ch%0d=%0d/%0d", 8 * entry.beat + i,
                                          $signed(data[8*i +: 8]), $signed(entry.data[8*i +: 8]))};
      fail($sformatf("layer %0d tile %0d position %0d beat %0d: out_tdata %016h, expected %016h (got/expected:%s)",
                     entry.layer, entry.tile, entry.position, entry.beat, data, entry.data, channels));
    end
    if (last !== entry.last)
      fail($sformatf("layer %0d tile %0d position %0d beat %0d: out_tlast %0b, expected %0b",
                     entry.layer, entry.tile, entry.position, entry.beat, last, entry.last));
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return out_rng.chance(ready_percent);
      READY_THIRD: begin
        third_count = (third_count + 1) % 3;
        return third_count == 0;
      end
      READY_HOLD: return !(expected.size() > 0 && expected[0].layer == hold_layer && expected[0].last);
      default: begin
        if (stretch_left == 0) begin
          stretch_level = !stretch_level;
          stretch_left = stretch_level ? out_rng.range(20, 400) : out_rng.range(300, 2500);
        end
        stretch_left--;
        return stretch_level;
      end
    endcase
  endfunction

  initial begin : output_sink
    out_tready = 1'b0;
    forever begin
      @(posedge core_clk);
      if (core_rst_n === 1'b1 && out_tvalid === 1'b1 && out_tready === 1'b1) begin
        output_taken(out_tdata, out_tlast);
        held_taken(HELD_OUTPUT);
      end
      #(ns(core_period * DRIVE_DELAY));
      if (scramble_inputs)
        out_tready = out_rng.chance(50) ? 1'bx : 1'(out_rng.next());
      else
        out_tready = next_ready();
    end
  end

  // ---------------------------------------------------------------------
  // Port checks

  bit out_waiting = 1'b0;
  bit [63:0] out_held_data = '0;
  bit out_held_last = 1'b0;

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (core_rst_n !== 1'b1) begin
        if (act_tready !== 1'b0)
          fail("act_tready is not low while core_rst_n is low");
        if (wgt_tready !== 1'b0)
          fail("wgt_tready is not low while core_rst_n is low");
        if (out_tvalid !== 1'b0)
          fail("out_tvalid is not low while core_rst_n is low");
        out_waiting = 1'b0;
      end else begin
        if ($isunknown({act_tready, wgt_tready, out_tvalid}))
          fail($sformatf("unknown handshake output: act_tready %b wgt_tready %b out_tvalid %b",
                         act_tready, wgt_tready, out_tvalid));
        if (out_tvalid === 1'b1 && $isunknown({out_tdata, out_tlast}))
          fail("out_tdata or out_tlast unknown while out_tvalid is high");
        if (out_waiting) begin
          if (out_tvalid !== 1'b1)
            fail("out_tvalid fell before its transfer");
          else if (out_tdata !== out_held_data || out_tlast !== out_held_last)
            fail($sformatf("output beat changed before its transfer: %016h/%0b, was %016h/%0b",
                           out_tdata, out_tlast, out_held_data, out_held_last));
        end
        out_waiting = out_tvalid === 1'b1 && out_tready !== 1'b1;
        out_held_data = out_tdata;
        out_held_last = out_tlast;
      end
    end
  end

  // The handshake outputs are gated by the pin, so they fall with it between clock edges.
  always @(negedge core_rst_n) begin
    if (checks_on) begin
      #(ns(core_period / 20));
      if (act_tready !== 1'b0 || wgt_tready !== 1'b0 || out_tvalid !== 1'b0)
        fail($sformatf("stream handshake outputs did not fall with core_rst_n: act_tready %b wgt_tready %b out_tvalid %b",
                       act_tready, wgt_tready, out_tvalid));
    end
  end

  always @(negedge apb_rst_n) begin
    if (checks_on) begin
      #(ns(core_period / 20));
      if (apb_pready !== 1'b0)
        fail("apb_pready did not fall with apb_rst_n");
    end
  end

  // Inputs change mid-cycle, so a path from tvalid to tready, or from out_tready to out_tvalid, shows here
  always @(posedge core_clk) begin
    logic act_before;
    logic wgt_before;
    logic out_before;
    if (checks_on && !scramble_inputs) begin
      #(ns(core_period * DRIVE_DELAY / 2));
      act_before = act_tready;
      wgt_before = wgt_tready;
      out_before = out_tvalid;
      #(ns(core_period * DRIVE_DELAY));
      if (core_rst_n === 1'b1 && (act_tready !== act_before || wgt_tready !== wgt_before))
        fail("a stream tready changed with the same cycle's inputs");
      if (core_rst_n === 1'b1 && out_tvalid !== out_before)
        fail("out_tvalid changed with the same cycle's out_tready");
    end
  end

  always @(posedge apb_clk) begin
    if (checks_on) begin
      if (apb_rst_n !== 1'b1) begin
        if (apb_pready !== 1'b0)
          fail("apb_pready is not low while apb_rst_n is low");
      end else begin
        if ($isunknown(apb_pready))
          fail("apb_pready unknown");
        if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
          if ($isunknown(apb_pslverr))
            fail("apb_pslverr unknown at the end of a transfer");
          if (!apb_pwrite && $isunknown(apb_prdata))
            fail("apb_prdata unknown at the end of a read");
          if (apb_pslverr === 1'b1 && apb_prdata !== 32'h0)
            fail($sformatf("apb_prdata %08h is not 0 with an error", apb_prdata));
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Resets

  int core_reset_falls = 0;
  realtime core_release_time = 0;
  bit core_released_once = 1'b0;

  always @(negedge core_rst_n)
    core_reset_falls++;

  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
    core_released_once = 1'b1;
  end

  always @(posedge core_rst_n) begin
    bit seen;
    seen = 1'b0;
    for (int edges = 0; edges <= WGT_READY_CYCLES && !seen; edges++) begin
      @(posedge core_clk);
      seen = wgt_tready === 1'b1;
    end
    if (checks_on && !seen && core_rst_n === 1'b1)
      fail($sformatf("wgt_tready still low %0d core_clk cycles after core_rst_n rose", WGT_READY_CYCLES));
  end

  // Place an edge between clock edges, never on one
  task automatic wait_fraction();
    #(ns(core_period * rng.fraction(10, 90)));
  endtask

  task automatic fall_core_reset();
    core_rst_n = 1'b0;
    act_flush = 1'b1;
    wgt_flush = 1'b1;
    expected.delete();
    vectors_owed = 0;
    registers.core_reset();
  endtask

  task automatic pulse_reset(bit core, bit apb);
    if (core)
      fall_core_reset();
    if (apb)
      apb_rst_n = 1'b0;
    #(ns(reset_length));
    if (core)
      core_rst_n = 1'b1;
    if (apb)
      apb_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // APB master

  // One process carries every transfer, so the protocol code is built once
  bit apb_request_valid = 1'b0;
  bit apb_response_valid = 1'b0;
  bit apb_request_write;
  bit [11:0] apb_request_address;
  bit [31:0] apb_request_data;
  bit [3:0] apb_request_strobe;
  bit apb_request_judged;
  apb_result_t apb_response;
  int apb_transfers = 0;
  int apb_longest = 0;

  // A judged access is checked against the register model and the reset rules
  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit judged,
                            output apb_result_t result);
    wait (!apb_request_valid && !apb_response_valid);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_strobe = strobe;
    apb_request_judged = judged;
    apb_request_valid = 1'b1;
    wait (apb_response_valid);
    result = apb_response;
    apb_response_valid = 1'b0;
  endtask

  task automatic apb_transfer(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                              output apb_result_t result);
    apb_access(write, address, data, strobe, 1'b0, result);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value, output apb_result_t result);
    apb_access(1'b0, address, 32'h0, 4'h0, 1'b1, result);
    value = result.data;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, output apb_result_t result);
    apb_access(1'b1, address, data, strobe, 1'b1, result);
  endtask

  initial begin : apb_master
    apb_result_t result;
    int waits;
    int falls;
    bit [31:0] expected_value;
    bit [31:0] known;
    bit expect_error;
    string problem;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    forever begin
      @(posedge apb_clk);
      if (scramble_inputs) begin
        #(ns(APB_PERIOD_NS * DRIVE_DELAY));
        apb_psel = apb_rng.chance(50) ? 1'bx : 1'(apb_rng.next());
        apb_penable = apb_rng.chance(50) ? 1'bx : 1'(apb_rng.next());
        apb_pwrite = apb_rng.chance(50) ? 1'bx : 1'(apb_rng.next());
        apb_paddr = apb_rng.chance(50) ? 'x : 12'(apb_rng.next());
        apb_pwdata = apb_rng.chance(50) ? 'x : apb_rng.next();
        apb_pstrb = apb_rng.chance(50) ? 'x : 4'(apb_rng.next());
        apb_pprot = 'x;
      end else if (!apb_request_valid) begin
        #(ns(APB_PERIOD_NS * DRIVE_DELAY));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end else begin
        result = '{default: 0};
        apb_transfers++;
        if (apb_request_write)
          expect_error = registers.write(apb_request_address, apb_request_data, apb_request_strobe, 1'b0);
        else
          expect_error = registers.expected_read(apb_request_address, expected_value, known);
        #(ns(APB_PERIOD_NS * DRIVE_DELAY));
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_request_write;
        apb_paddr = {apb_request_address[11:2], 2'(apb_rng.range(0, 3))};
        apb_pwdata = apb_request_write ? apb_request_data : apb_rng.next();
        apb_pstrb = apb_request_write ? apb_request_strobe : 4'(apb_rng.range(0, 15));
        apb_pprot = 3'(apb_rng.range(0, 7));
        @(posedge apb_clk);
        result.start = $realtime;
        apb_setup_cycle = cycle;
        falls = core_reset_falls;
        result.core_low_at_start = core_rst_n !== 1'b1;
        result.release_window = core_released_once
                                && $realtime <= core_release_time + ns(APB_RELEASE_CYCLES * APB_PERIOD_NS);
        if (apb_rst_n !== 1'b1) begin
          result.cut = 1'b1;
        end else begin
          #(ns(APB_PERIOD_NS * DRIVE_DELAY));
          apb_penable = 1'b1;
          waits = 0;
          forever begin
            @(posedge apb_clk);
            if (apb_rst_n !== 1'b1) begin
              result.cut = 1'b1;
              break;
            end
            if (apb_pready === 1'b1) begin
              result.data = apb_prdata;
              result.error = apb_pslverr;
              result.cycles = waits + 2;
              break;
            end
            waits++;
            if (waits + 2 > apb_longest)
              apb_longest = waits + 2;
            if (waits > 200) begin
              fail($sformatf("APB %s of %03h: no apb_pready after 200 cycles",
                             apb_request_write ? "write" : "read", apb_request_address));
              break;
            end
          end
        end
        result.core_fell = core_reset_falls != falls;
        #(ns(APB_PERIOD_NS * DRIVE_DELAY));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        if (apb_request_judged) begin
          if (apb_request_write)
            problem = registers.judge_write(apb_request_address, apb_request_data, apb_request_strobe, result,
                                            expect_error);
          else
            problem = registers.judge_read(apb_request_address, result, expect_error, expected_value, known);
          if (problem != "")
            fail(problem);
        end
        apb_response = result;
        apb_request_valid = 1'b0;
        apb_response_valid = 1'b1;
      end
    end
  end

  task automatic read_check(bit [11:0] address);
    bit [31:0] value;
    apb_result_t result;
    reg_read(address, value, result);
  endtask

  task automatic write_check(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    apb_result_t result;
    reg_write(address, data, strobe, result);
  endtask

  task automatic read_status(output bit [31:0] value);
    apb_result_t result;
    reg_read(ADDRESS_STATUS, value, result);
    if (result.error || result.cut)
      fail("STATUS read failed");
  endtask

  // ---------------------------------------------------------------------
  // Layers

  function automatic layer_spec make_layer(int positions, int sets, int tiles, int profile,
                                           layer_spec dictionary_from = null);
    layer_spec layer;
    layer = new(next_layer_id, positions, sets, tiles);
    next_layer_id++;
    if (dictionary_from != null) begin
      layer.send_dictionary = 1'b0;
      layer.copy_dictionary(dictionary_from);
    end else begin
      layer.random_dictionary(rng, profile);
    end
    layer.random_weights(rng, profile);
    layer.random_vectors(rng, profile);
    layer.random_requant(rng, profile);
    return layer;
  endfunction

  function automatic void finish_layer(layer_spec layer);
    layer.compute_sums();
    layer.choose_shift(rng);
  endfunction

  function automatic void send_weights(layer_spec layer, int gap_percent = 0, int gap_max = 4);
    weight_entry_t beats[$];
    beats = layer.weight_beats(rng, gap_percent, gap_max);
    foreach (beats[i])
      wgt_queue.push_back(beats[i]);
    registers.settled = 1'b0;
    if (layer.reserved_header_bit || layer.cut_beats > 0 || layer.dictionary_cut > 0 || layer.header_cut)
      registers.wgt_format = 1'b1;
  endfunction

  function automatic void send_vectors(layer_spec layer, int gap_percent = 0, int gap_max = 6, bit pair_gap = 0);
    vector_entry_t vectors[$];
    vectors = layer.vector_beats(rng, gap_percent, gap_max, pair_gap);
    foreach (vectors[i])
      act_queue.push_back(vectors[i]);
    registers.settled = 1'b0;
  endfunction

  // Without scales, the layer must hold the scales that were staged last
  task automatic program_layer(layer_spec layer, bit scales = 1'b1);
    bit [11:0] address;
    bit [31:0] value;
    for (int i = 0; i < (scales ? 3 + CHANNELS : 3); i++) begin
      case (i)
        0: {address, value} = {ADDRESS_SHAPE, layer.shape_value()};
        1: {address, value} = {ADDRESS_TILES, 32'(layer.tiles - 1)};
        2: {address, value} = {ADDRESS_REQUANT, layer.requant_value()};
        default: {address, value} = {ADDRESS_SCALE + 12'(4 * (i - 3)), 32'(layer.scale[i - 3])};
      endcase
      write_check(address, value);
    end
  endtask

  task automatic wait_not_pending(int limit_cycles = 100000);
    bit [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (!status[STATUS_PENDING])
        break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("PENDING stayed high for %0d cycles; %0d output beats, %0d vectors and %0d weight beats outstanding",
                       limit_cycles, expected.size(), act_queue.size() + act_busy, wgt_queue.size() + wgt_busy));
        break;
      end
      repeat (40)
        @(posedge core_clk);
    end
    registers.pending = 1'b0;
  endtask

  // Expectations go in ahead of START, since results may leave before its response returns
  task automatic start_layer(layer_spec layer);
    apb_result_t result;
    int queued;
    bit [15:0] layers_done;
    bit [CHANNELS-1:0] parity;
    bit act_framing;
    queued = expected.size();
    layers_done = registers.layers_done;
    parity = registers.parity;
    act_framing = registers.act_framing;
    registers.settled = 1'b0;
    expect_layer(layer);
    registers.pending = 1'b0;
    reg_write(ADDRESS_CTRL, CTRL_START, 4'h1, result);
    registers.pending = 1'b1;
    if (result.error || result.cut) begin
      fail($sformatf("START of layer %0d refused", layer.id));
      while (expected.size() > queued)
        void'(expected.pop_back());
      registers.layers_done = layers_done;
      registers.parity = parity;
      registers.act_framing = act_framing;
      vectors_owed -= layer.vector_count();
    end
  endtask

  function automatic void expect_layer(layer_spec layer);
    output_entry_t beats[$];
    vectors_owed += layer.vector_count();
    registers.layers_done++;
    registers.parity |= layer.parity_flags;
    if (layer.misplaced_last >= 0 || layer.missing_last >= 0)
      registers.act_framing = 1'b1;
    beats = layer.output_beats();
    foreach (beats[i])
      expected.push_back(beats[i]);
    note($sformatf("layer %0d started: P %0d S %0d T %0d shift %0d relu %0b dictionary %0b streamed %0b",
                   layer.id, layer.positions, layer.sets, layer.tiles, layer.shift, layer.relu,
                   layer.send_dictionary, layer.streamed()));
  endfunction

  task automatic launch(layer_spec layer, bit scales = 1'b1);
    wait_not_pending();
    program_layer(layer, scales);
    start_layer(layer);
  endtask

  task automatic wait_weights_sent(int limit_cycles = 200000);
    longint start;
    start = cycle;
    while (!weights_idle() && cycle - start < limit_cycles)
      @(posedge core_clk);
    if (!weights_idle())
      fail($sformatf("weight stream stuck: %0d beats not taken", wgt_queue.size() + wgt_busy));
  endtask

  // Wait for every expected beat, failing when the output stops for too long
  task automatic wait_outputs(int quiet_limit = 20000);
    longint progress;
    longint count;
    count = beats_out;
    progress = cycle;
    while (expected.size() > 0) begin
      @(posedge core_clk);
      if (expected.size() == 0)
        registers.pending = 1'b0;
      if (beats_out != count) begin
        count = beats_out;
        progress = cycle;
      end
      if (cycle - progress > quiet_limit && ready_mode != READY_LOW) begin
        fail($sformatf("%0d output beats missing (next: layer %0d tile %0d position %0d beat %0d); %0d vectors and %0d weight beats not taken",
                       expected.size(), expected[0].layer, expected[0].tile, expected[0].position,
                       expected[0].beat, act_queue.size() + act_busy, wgt_queue.size() + wgt_busy));
        expected.delete();
        break;
      end
    end
  endtask

  // End of a test: no missing or extra beats, streams empty, STATUS as expected
  task automatic settle_and_check();
    bit [31:0] status;
    apb_result_t result;
    wait_outputs();
    repeat (200)
      @(posedge core_clk);
    if (!vectors_idle())
      fail($sformatf("%0d activation vectors never taken", act_queue.size() + act_busy));
    if (!weights_idle())
      fail($sformatf("%0d weight beats never taken", wgt_queue.size() + wgt_busy));
    registers.settled = 1'b1;
    registers.pending = 1'b0;
    apb_transfer(1'b0, ADDRESS_STATUS, 32'h0, 4'h0, result);
    status = result.data;
    if (result.error)
      fail("STATUS read gave an error");
    if (status[STATUS_BUSY] || status[STATUS_PENDING])
      fail($sformatf("STATUS %08h: BUSY or PENDING high after the last layer", status));
    if (status[31:16] != registers.layers_done)
      fail($sformatf("STATUS LAYERS_DONE %0d, expected %0d", status[31:16], registers.layers_done));
    if (status[STATUS_PARITY] != |registers.parity || status[STATUS_ACT_FRAMING] != registers.act_framing
        || status[STATUS_WGT_FORMAT] != registers.wgt_format || status[STATUS_WGT_LENGTH] != registers.wgt_length)
      fail($sformatf("STATUS error flags %04b (WGT_LENGTH, WGT_FORMAT, ACT_FRAMING, PARITY), expected %04b",
                     status[5:2], {registers.wgt_length, registers.wgt_format, registers.act_framing,
                                   |registers.parity}));
    read_check(ADDRESS_PARITY_LO);
    read_check(ADDRESS_PARITY_HI);
  endtask

  // ---------------------------------------------------------------------
  // Measurements

  function automatic real tile_rate(layer_spec layer, int tile);
    int key;
    longint span;
    key = tile_key(layer.id, tile);
    if (!first_vector_cycle.exists(key) || !last_vector_cycle.exists(key))
      return 0.0;
    span = last_vector_cycle[key] - first_vector_cycle[key] + 1;
    return real'(longint'(layer.sets) * layer.positions * MACS_PER_VECTOR) / real'(span);
  endfunction

  function automatic real min_tile_rate(layer_spec layer);
    real lowest;
    lowest = 1.0e9;
    for (int tile = 0; tile < layer.tiles; tile++)
      if (tile_rate(layer, tile) < lowest)
        lowest = tile_rate(layer, tile);
    return lowest;
  endfunction

  function automatic longint layer_span(layer_spec layer);
    int first_key;
    int last_key;
    first_key = tile_key(layer.id, 0);
    last_key = tile_key(layer.id, layer.tiles - 1);
    if (!first_vector_cycle.exists(first_key) || !last_beat_cycle.exists(last_key))
      return -1;
    return last_beat_cycle[last_key] - first_vector_cycle[first_key] + 1;
  endfunction

  function automatic real formula_rate(layer_spec layer);
    longint cost;
    cost = longint'(layer.sets) * (layer.positions > 4 ? layer.positions : 4) + DRAIN_WORDS * layer.positions
           + LATENCY_LIMIT;
    return real'(longint'(layer.sets) * layer.positions * MACS_PER_VECTOR) / real'(cost);
  endfunction

  // ---------------------------------------------------------------------
  // Tests

  task automatic initial_reset();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (2)
      @(posedge core_clk);
    checks_on = 1'b1;
    registers.core_reset();
    #(ns(reset_length));
    wait_fraction();
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (5)
      @(posedge apb_clk);
  endtask

  task automatic check_id(output int columns);
    bit [31:0] value;
    apb_result_t result;
    reg_read(ADDRESS_ID, value, result);
    columns = int'(value[7:0]);
    if (columns != COLUMNS)
      fail($sformatf("ID reports %0d columns, the specification has %0d", columns, COLUMNS));
  endtask

  task automatic test_workload();
    layer_spec probe;
    layer_spec work;
    int columns;
    longint latency;
    longint span;
    longint budget;
    longint latest;
    real window_rate;
    real layer_rate;
    ready_mode = READY_ALWAYS;
    initial_reset();
    check_id(columns);

    // Latency of a single-set, single-tile layer
    probe = make_layer(1, 1, 1, PROFILE_NORMAL);
    finish_layer(probe);
    send_weights(probe);
    wait_weights_sent();
    repeat (50)
      @(posedge core_clk);
    program_layer(probe);
    send_vectors(probe);
    start_layer(probe);
    wait_outputs();
    if (first_beat_cycle.exists(tile_key(probe.id, 0)) && first_vector_cycle.exists(tile_key(probe.id, 0))) begin
      latency = first_beat_cycle[tile_key(probe.id, 0)] - first_vector_cycle[tile_key(probe.id, 0)];
      span = layer_span(probe);
      budget = 4 + DRAIN_WORDS + LATENCY_LIMIT;
      $display("FIGURE latency_cycles %0d", latency);
      $display("FIGURE latency_layer_cycles %0d", span);
      latest = LATENCY_LIMIT;
      if (latency < SPINE_STAGES + TILE_LATENCY || latency > latest)
        fail($sformatf("vector to first output beat took %0d cycles, outside %0d to %0d",
                       latency, SPINE_STAGES + TILE_LATENCY, latest));
      if (span > budget)
        fail($sformatf("single-set layer took %0d cycles from vector to last beat, above %0d", span, budget));
    end else begin
      fail("latency layer gave no measurement");
    end

    // Sustained workload with resident weights
    work = make_layer(32, 64, 4, PROFILE_NORMAL);
    finish_layer(work);
    send_weights(work);
    wait_weights_sent();
    repeat (100)
      @(posedge core_clk);
    program_layer(work);
    send_vectors(work);
    start_layer(work);
    wait_outputs();
    window_rate = min_tile_rate(work);
    span = layer_span(work);
    layer_rate = span > 0 ? real'(work.macs()) / real'(span) : 0.0;
    for (int tile = 0; tile < work.tiles; tile++)
      if (longest_stall.exists(tile_key(work.id, tile)))
        note($sformatf("output tile %0d: %0.2f MACs a cycle in its compute window, longest stall %0d cycles after cycle %0d",
                       tile, tile_rate(work, tile), longest_stall[tile_key(work.id, tile)],
                       longest_stall_at[tile_key(work.id, tile)]));
    if (first_vector_cycle.exists(tile_key(work.id, 0))) begin
      $display("FIGURE window_start_ns %0.1f", real'(first_vector_cycle[tile_key(work.id, 0)]) * core_period);
      $display("FIGURE window_end_ns %0.1f", real'(first_vector_cycle[tile_key(work.id, 0)] + span) * core_period);
    end
    $display("FIGURE columns %0d", columns);
    $display("FIGURE macs_per_cycle %0.2f", window_rate);
    $display("FIGURE layer_macs_per_cycle %0.2f", layer_rate);
    $display("FIGURE layer_macs_per_cycle_formula %0.2f", formula_rate(work));
    note($sformatf("layer rate %0.2f MACs a cycle over %0d cycles; the specification's formula with L = %0d gives %0.2f",
                   layer_rate, span, LATENCY_LIMIT, formula_rate(work)));
    if (window_rate < 32.0 * columns)
      fail($sformatf("compute-window rate %0.2f MACs a cycle is below %0d", window_rate, 32 * columns));
    if (layer_rate < formula_rate(work))
      fail($sformatf("layer rate %0.2f is below the specification's %0.2f", layer_rate, formula_rate(work)));
    settle_and_check();
  endtask

  task automatic test_random();
    layer_spec previous;
    layer_spec layer;
    int count;
    int positions;
    int sets;
    int tiles;
    int profile;
    bit reuse;
    bit pair_gap;
    ready_mode = READY_RANDOM;
    ready_percent = rng.range(40, 90);
    initial_reset();
    previous = null;
    count = rng.range(6, 8);
    for (int i = 0; i < count; i++) begin
      case (i)
        0: positions = 2;
        1: positions = rng.range(1, 3);
        2: positions = 64;
        default: positions = rng.chance(30) ? rng.range(1, 4) : rng.range(1, 64);
      endcase
      sets = rng.chance(20) ? rng.range(1, 3) : rng.range(1, 40);
      if (positions * sets > 1200)
        sets = 1200 / positions;
      tiles = rng.range(1, 3);
      profile = rng.chance(25) ? PROFILE_SMALL : PROFILE_NORMAL;
      reuse = previous != null && rng.chance(30);
      layer = make_layer(positions, sets, tiles, profile, reuse ? previous : null);
      finish_layer(layer);
      pair_gap = positions == 2 && (i == 0 || rng.chance(50));
      send_weights(layer, rng.range(0, 40), 5);
      send_vectors(layer, rng.range(0, 50), 6, pair_gap);
      launch(layer);
      previous = layer;
      ready_percent = rng.range(30, 95);
    end
    settle_and_check();
  endtask

  task automatic test_streamed();
    layer_spec list[$];
    layer_spec layer;
    int shapes[6][4] = '{'{257, 4, 2, 30}, '{288, 8, 2, 30}, '{288, 32, 2, 10}, '{257, 64, 1, 10},
                         '{1024, 32, 1, 0}, '{257, 8, 1, 0}};
    real bound;
    ready_mode = READY_ALWAYS;
    initial_reset();
    foreach (shapes[i]) begin
      layer = make_layer(shapes[i][1], shapes[i][0], shapes[i][2], PROFILE_NORMAL);
      if (i == 4)
        full_range(layer);
      else
        finish_layer(layer);
      list.push_back(layer);
      send_weights(layer, shapes[i][3], 4);
      send_vectors(layer, shapes[i][3] / 3, 3);
    end
    foreach (list[i])
      launch(list[i]);
    wait_outputs(40000);
    foreach (list[i]) begin
      bound = real'(MACS_PER_VECTOR) * list[i].positions;
      bound = bound / (list[i].positions > SET_BEATS ? list[i].positions : SET_BEATS);
      for (int tile = 0; tile < list[i].tiles; tile++)
        note($sformatf("streamed layer %0d (K %0d, P %0d) output tile %0d: %0.2f MACs a cycle, bound %0.2f",
                       list[i].id, 4 * list[i].sets, list[i].positions, tile, tile_rate(list[i], tile), bound));
      $display("FIGURE streamed_k%0d_p%0d_macs_per_cycle %0.2f", 4 * list[i].sets, list[i].positions,
               min_tile_rate(list[i]));
      $display("FIGURE streamed_k%0d_p%0d_bound %0.2f", 4 * list[i].sets, list[i].positions, bound);
      // Only a gap-free stream can be held to the bound; the others throttle their own source.
      if (shapes[i][3] == 0 && min_tile_rate(list[i]) < 0.95 * bound)
        fail($sformatf("streamed layer %0d runs at %0.2f MACs a cycle, below 95%% of its bound %0.2f",
                       list[i].id, min_tile_rate(list[i]), bound));
    end
    settle_and_check();
  endtask

  // With K = 4,096 and every activation at -128, column 0 of each tile (dictionary all -128) sums to +2^26 and
  // column 1 (dictionary all 127) to -127 x 2^19. Scale 1 and shift 20 bring out the top bits of both.
  function automatic void full_range(layer_spec layer);
    foreach (layer.vector[i])
      layer.vector[i] = 32'h8080_8080;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel % COLUMNS < 2) begin
        for (int entry = 0; entry < DICTIONARY_SIZE; entry++)
          layer.dictionary[channel * DICTIONARY_SIZE + entry] = channel % COLUMNS == 0 ? 8'h80 : 8'h7F;
        for (int set = 0; set < layer.sets; set++)
          for (int row = 0; row < ROWS; row++)
            layer.bank_word[set * CHANNELS + channel][8*row +: 8] = weight_byte(2'b00, 4'(rng.range(0, 15)));
        layer.scale[channel] = 16'd1;
      end
    end
    layer.compute_sums();
    layer.shift = 20;
  endfunction

  task automatic test_sequence();
    layer_spec first;
    layer_spec second;
    layer_spec third;
    layer_spec fourth;
    layer_spec reuse;
    apb_result_t result;
    bit [31:0] status;
    ready_mode = READY_ALWAYS;
    initial_reset();

    // P = 4 back to back, new dictionaries, packets sent ahead
    first = make_layer(4, 200, 3, PROFILE_NORMAL);
    second = make_layer(4, 40, 1, PROFILE_NORMAL);
    finish_layer(first);
    finish_layer(second);
    send_weights(first);
    send_weights(second);
    send_vectors(first);
    send_vectors(second);
    launch(first);
    program_layer(second);
    start_layer(second);
    read_status(status);
    if (!status[STATUS_BUSY] || !status[STATUS_PENDING])
      fail($sformatf("STATUS %08h: BUSY and PENDING should be high while layer %0d waits", status, second.id));

    // A second START while PENDING is high is refused
    reg_write(ADDRESS_CTRL, CTRL_START, 4'h1, result);
    if (!result.error)
      fail("START while PENDING was accepted");
    wait_not_pending();

    // Staging writes while a layer runs touch only the next launch
    third = make_layer(64, 12, 2, PROFILE_NORMAL);
    fourth = make_layer(64, 10, 1, PROFILE_NORMAL);
    finish_layer(third);
    finish_layer(fourth);
    send_weights(third);
    send_weights(fourth);
    send_vectors(third);
    send_vectors(fourth);
    program_layer(third);
    start_layer(third);
    wait_not_pending();
    program_layer(fourth);
    start_layer(fourth);
    wait_not_pending();

    // Reused dictionary, its stream sent while the previous layer still runs
    reuse = make_layer(16, 20, 2, PROFILE_NORMAL, fourth);
    finish_layer(reuse);
    read_status(status);
    if (!status[STATUS_BUSY])
      note($sformatf("layer %0d had already finished when the next stream was sent", fourth.id));
    send_weights(reuse);
    send_vectors(reuse);
    program_layer(reuse);
    start_layer(reuse);
    settle_and_check();
  endtask

  task automatic test_parity();
    layer_spec dirty;
    layer_spec running;
    layer_spec waiting;
    layer_spec clean;
    layer_spec framing;
    bit [31:0] value;
    apb_result_t result;
    weight_entry_t entry;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    initial_reset();
    register_checks();

    // Single corrupted bytes, and bytes with bit 6 set and odd parity
    dirty = make_layer(8, 12, 2, PROFILE_NORMAL);
    for (int i = 0; i < 6; i++) begin
      int set;
      int channel;
      int row;
      int bit_index;
      set = rng.range(0, dirty.sets - 1);
      channel = i == 0 ? 0 : (i == 1 ? CHANNELS - 1 : rng.range(0, CHANNELS - 1));
      row = rng.range(0, ROWS - 1);
      bit_index = 8 * row + rng.range(0, 7);
      dirty.bank_word[set * CHANNELS + channel][bit_index] ^= 1'b1;
    end
    for (int i = 0; i < 6; i++) begin
      int index;
      bit [7:0] code;
      index = rng.range(0, dirty.sets * CHANNELS - 1);
      code = dirty.bank_word[index][7:0];
      if (^code)
        dirty.bank_word[index][7:0] = weight_byte(code[1:0], code[5:2], 1'b1);
    end
    finish_layer(dirty);
    send_weights(dirty, 10, 3);
    send_vectors(dirty, 10, 3);
    launch(dirty);
    settle_and_check();
    note($sformatf("parity flags expected %016h", registers.parity));

    // A refused START drops the CLEAR written with it
    running = make_layer(16, 100, 2, PROFILE_NORMAL);
    waiting = make_layer(4, 3, 1, PROFILE_NORMAL);
    finish_layer(running);
    finish_layer(waiting);
    send_weights(running);
    send_weights(waiting);
    send_vectors(running);
    send_vectors(waiting);
    launch(running);
    program_layer(waiting);
    start_layer(waiting);
    reg_write(ADDRESS_CTRL, CTRL_START | CTRL_CLEAR, 4'h1, result);
    if (!result.error)
      fail("START with CLEAR while PENDING was accepted");
    settle_and_check();

    // CLEAR acts only with strobe 0
    reg_write(ADDRESS_CTRL, CTRL_CLEAR, 4'hE, result);
    registers.settled = 1'b1;
    read_check(ADDRESS_STATUS);
    read_check(ADDRESS_PARITY_LO);
    read_check(ADDRESS_PARITY_HI);
    reg_write(ADDRESS_CTRL, CTRL_CLEAR, 4'h1, result);
    read_check(ADDRESS_STATUS);
    read_check(ADDRESS_PARITY_LO);
    read_check(ADDRESS_PARITY_HI);

    // A clean layer keeps the flags clear
    clean = make_layer(5, 9, 1, PROFILE_NORMAL);
    finish_layer(clean);
    send_weights(clean);
    send_vectors(clean);
    launch(clean);
    settle_and_check();

    // Misplaced and missing act_tlast, and a reserved header bit, set their flags and nothing else
    framing = make_layer(6, 5, 3, PROFILE_NORMAL);
    framing.misplaced_last = 7;
    framing.missing_last = 1;
    framing.reserved_header_bit = 1'b1;
    finish_layer(framing);
    send_weights(framing);
    send_vectors(framing);
    launch(framing);
    settle_and_check();
    reg_write(ADDRESS_CTRL, CTRL_CLEAR, 4'h1, result);
    read_check(ADDRESS_STATUS);

    // A packet cut short by wgt_tlast on its header
    entry.data = 64'h0;
    entry.last = 1'b1;
    entry.gap = 0;
    wgt_queue.push_back(entry);
    registers.settled = 1'b0;
    wait_weights_sent(2000);
    repeat (50)
      @(posedge core_clk);
    registers.wgt_format = 1'b1;
    read_check(ADDRESS_STATUS);
    reg_write(ADDRESS_CTRL, CTRL_CLEAR, 4'h1, result);
    read_check(ADDRESS_STATUS);
    settle_and_check();
  endtask

  // Wait until every output beat of a layer has been taken
  task automatic wait_layer_out(layer_spec layer, int limit_cycles = 50000);
    longint start;
    bit pending_beats;
    start = cycle;
    do begin
      @(posedge core_clk);
      pending_beats = 1'b0;
      foreach (expected[i])
        if (expected[i].layer == layer.id)
          pending_beats = 1'b1;
    end while (pending_beats && cycle - start < limit_cycles);
    if (pending_beats)
      fail($sformatf("layer %0d still owes output beats after %0d cycles", layer.id, limit_cycles));
  endtask

  // Where wgt_tlast cuts the packet: in the layer's last set, in a 13th set that the layer never reads,
  // in such a set held back after its first beats until the fence has opened, in such a set held back
  // before its first beat, in the dictionary part, or on a header with DICT
  typedef enum {CUT_LAST_SET, CUT_EXTRA_SET, CUT_LATE_SET, CUT_DROPPED_SET, CUT_DICTIONARY, CUT_HEADER} cut_place_t;

  // The late extra set pauses after this many beats, for far longer than its layer needs to open the fence
  localparam int LATE_BEATS = 2;
  localparam int LATE_PAUSE = 200;

  // Weight packets with too many and too few sets, each between normal layers, every stream queued
  // ahead. The long packet carries 280 sets for a resident layer of 200 sets and three output tiles.
  // Sent without gaps, it fills slots 200 to 255 and then waits at the ring until the fence opens.
  // The short one carries 20 of 30 sets, so its layer reads slots 20 to 29 as the middle layer left
  // them, and the bench expects exactly that.
  task automatic test_packet();
    layer_spec leading;
    layer_spec long_packet;
    layer_spec middle;
    layer_spec short_packet;
    layer_spec trailing;
    bit [31:0] status;
    apb_result_t result;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    initial_reset();

    leading = make_layer(8, 30, 2, PROFILE_NORMAL);
    finish_layer(leading);
    long_packet = make_layer(16, 200, 3, PROFILE_NORMAL);
    long_packet.packet_sets = 280;
    finish_layer(long_packet);
    middle = make_layer(16, 40, 2, PROFILE_NORMAL);
    finish_layer(middle);
    short_packet = make_layer(8, 30, 1, PROFILE_NORMAL);
    for (int set = 20; set < 30; set++)
      for (int channel = 0; channel < CHANNELS; channel++)
        short_packet.bank_word[set * CHANNELS + channel] = middle.bank_word[set * CHANNELS + channel];
    short_packet.packet_sets = 20;
    finish_layer(short_packet);
    trailing = make_layer(8, 12, 2, PROFILE_NORMAL, short_packet);
    finish_layer(trailing);

    send_weights(leading, 10, 3);
    send_weights(long_packet);
    send_weights(middle, 10, 3);
    send_weights(short_packet, 10, 3);
    send_weights(trailing, 10, 3);
    send_vectors(leading, 10, 3);
    send_vectors(long_packet, 10, 3);
    send_vectors(middle, 10, 3);
    send_vectors(short_packet, 10, 3);
    send_vectors(trailing, 10, 3);

    launch(leading);
    launch(long_packet);
    launch(middle);
    wait_layer_out(long_packet);
    read_status(status);
    if (!status[STATUS_WGT_LENGTH])
      fail($sformatf("STATUS %08h: WGT_LENGTH clear after layer %0d's packet of %0d sets for %0d",
                     status, long_packet.id, long_packet.carried_sets(), long_packet.stream_sets()));
    reg_write(ADDRESS_CTRL, CTRL_CLEAR, 4'h1, result);

    launch(short_packet);
    registers.wgt_length = 1'b1;
    launch(trailing);
    settle_and_check();

    // Cuts under four beats reach no word of tiles 6 and 7
    cut_case(1, 1'b0);
    cut_case(3, 1'b0);
    cut_case(2, 1'b1);
    cut_case(3, 1'b0, CUT_EXTRA_SET);
    cut_case(3, 1'b0, CUT_LATE_SET);

    // Dictionary words never reach the landed-word count
    cut_case(70, 1'b0, CUT_DICTIONARY);

    // Cuts that leave no word behind, a streamed layer whose output tiles read different copies of its
    // last set, and a streamed packet after a cut dictionary
    cut_case(0, 1'b0, CUT_HEADER);
    cut_case(30, 1'b0, CUT_DROPPED_SET);
    cut_case(2, 2);
    cut_case(70, 1'b0, CUT_DICTIONARY, 1'b1);
    settle_and_check();
  endtask

  // Every layer of the cut cases uses the scales that the first one stages
  layer_spec cut_scales = null;

  function automatic layer_spec cut_case_layer(int positions, int sets, int tiles);
    layer_spec layer;
    layer = make_layer(positions, sets, tiles, PROFILE_NORMAL);
    if (cut_scales != null)
      layer.scale = cut_scales.scale;
    return layer;
  endfunction

  function automatic void check_weight_flags(layer_spec layer, bit [31:0] status, bit format, bit length);
    if (status[STATUS_WGT_FORMAT] != format || status[STATUS_WGT_LENGTH] != length)
      fail($sformatf("STATUS %08h after layer %0d: WGT_FORMAT %0b and WGT_LENGTH %0b, expected %0b and %0b",
                     status, layer.id, status[STATUS_WGT_FORMAT], status[STATUS_WGT_LENGTH], format, length));
  endfunction

  // A packet cut short by wgt_tlast between whole packets (specification, Sets cut short). A cut last
  // set is read as the leading layer left its slot, or as its own stream set g - 256 left it when streamed,
  // in the last output tile only. An extra cut set lands long before the layer's fence opens, because
  // output tile 1 still runs after it, so WGT_LENGTH stays clear. The late one belongs to a layer of one
  // output tile, which opens its fence soon after set 11 lands, while the cut set waits after its first
  // beats. The dropped one waits before its first beat, so it begins after the fence and is dropped. A
  // cut dictionary or header leaves the leading layer's entries where no beat came, and the layer reads
  // the leading layer's slots. The following packet comes slowly, so its layer waits on each landing, and
  // a set reported landed before all of its words are written shows in the following layer's results.
  // After a dropped set the following packet stops after 12 sets, so its layer reads slots 12 to 15 as
  // the leading layer left them.
  task automatic cut_case(int cut, int streamed_tiles, cut_place_t place = CUT_LAST_SET,
                          bit streamed_following = 1'b0);
    bit stage_scales;
    bit extra;
    layer_spec leading;
    layer_spec cut_layer;
    layer_spec following;
    bit [31:0] status;
    apb_result_t result;
    note($sformatf("%s packet cut after %0d beats (%s)%s",
                   streamed_tiles > 0 ? $sformatf("streamed %0d-tile", streamed_tiles) : "resident", cut,
                   place.name(), streamed_following ? ", streamed layer after it" : ""));
    stage_scales = cut_scales == null;
    extra = place == CUT_EXTRA_SET || place == CUT_LATE_SET || place == CUT_DROPPED_SET;
    leading = cut_case_layer(8, 16, 1);
    finish_layer(leading);
    if (stage_scales)
      cut_scales = leading;
    if (streamed_tiles > 0) begin
      cut_layer = cut_case_layer(2, 257, streamed_tiles);
      cut_layer.cut_stream(cut);
    end else if (extra) begin
      cut_layer = cut_case_layer(8, 12, place == CUT_EXTRA_SET ? 2 : 1);
      cut_layer.packet_sets = 13;
      cut_layer.cut_beats = cut;
    end else if (place == CUT_DICTIONARY) begin
      cut_layer = cut_case_layer(8, 12, 2);
      cut_layer.cut_dictionary(cut, leading);
    end else if (place == CUT_HEADER) begin
      cut_layer = cut_case_layer(8, 12, 2);
      cut_layer.cut_header(leading);
    end else begin
      cut_layer = cut_case_layer(8, 12, 2);
      cut_layer.cut_short(cut, leading, 11);
    end
    finish_layer(cut_layer);
    // ReLU would hide a wrong negative sum at 0
    following = streamed_following ? cut_case_layer(2, 257, 1) : cut_case_layer(4, 16, 2);
    following.relu = 1'b0;
    if (place == CUT_DROPPED_SET) begin
      following.packet_sets = 12;
      for (int i = 12 * CHANNELS; i < 16 * CHANNELS; i++)
        following.bank_word[i] = leading.bank_word[i];
    end
    finish_layer(following);

    send_weights(leading, 10, 3);
    send_weights(cut_layer, streamed_tiles > 0 ? 0 : 10, 3);
    if (place == CUT_LATE_SET)
      wgt_queue[wgt_queue.size() - cut + LATE_BEATS].gap = LATE_PAUSE;
    if (place == CUT_DROPPED_SET)
      wgt_queue[wgt_queue.size() - cut].gap = LATE_PAUSE;
    // A streamed layer waits on every landing anyway, because a set takes 32 beats
    if (streamed_following)
      send_weights(following);
    else
      send_weights(following, 100, 10);
    send_vectors(leading, 10, 3);
    send_vectors(cut_layer, 10, 3);
    send_vectors(following, 10, 3);

    // The following layer is staged while the cut layer runs, and started once STATUS has been read
    launch(leading, stage_scales);
    launch(cut_layer, 1'b0);
    registers.wgt_length = place != CUT_EXTRA_SET;
    wait_not_pending();
    program_layer(following, 1'b0);
    wait_layer_out(cut_layer);
    read_status(status);
    check_weight_flags(cut_layer, status, 1'b1, place != CUT_EXTRA_SET);
    reg_write(ADDRESS_CTRL, CTRL_CLEAR, 4'h1, result);
    start_layer(following);
    registers.wgt_length = place == CUT_DROPPED_SET;
    wait_layer_out(following);
    read_status(status);
    check_weight_flags(following, status, 1'b0, place == CUT_DROPPED_SET);
    if (place == CUT_DROPPED_SET)
      reg_write(ADDRESS_CTRL, CTRL_CLEAR, 4'h1, result);
  endtask

  // Register access rules on a quiet cluster
  task automatic register_checks();
    bit [11:0] unmapped[] = '{12'h00C, 12'h01C, 12'h028, 12'h0FC, 12'h200, 12'hFFC};
    apb_result_t result;
    bit [31:0] value;
    registers.settled = 1'b1;
    read_check(ADDRESS_ID);
    read_check(ADDRESS_CTRL);
    read_check(ADDRESS_STATUS);
    foreach (unmapped[i]) begin
      read_check(unmapped[i]);
      write_check(unmapped[i], rng.next());
    end
    write_check(ADDRESS_ID, 32'hFFFF_FFFF);
    write_check(ADDRESS_STATUS, 32'hFFFF_FFFF);
    write_check(ADDRESS_PARITY_LO, 32'hFFFF_FFFF);
    write_check(ADDRESS_PARITY_HI, 32'hFFFF_FFFF);
    write_check(ADDRESS_SHAPE, 32'hFFFF_FFFF);
    read_check(ADDRESS_SHAPE);
    write_check(ADDRESS_SHAPE, 32'h1234_5678, 4'b0101);
    read_check(ADDRESS_SHAPE);
    write_check(ADDRESS_SHAPE, 32'h0000_0000, 4'b1010);
    read_check(ADDRESS_SHAPE);
    write_check(ADDRESS_TILES, 32'hFFFF_FFFF);
    read_check(ADDRESS_TILES);
    write_check(ADDRESS_TILES, 32'h0000_A5C3, 4'b0010);
    read_check(ADDRESS_TILES);
    write_check(ADDRESS_TILES, 32'h0000_1234, 4'b0001);
    read_check(ADDRESS_TILES);
    write_check(ADDRESS_REQUANT, 32'hFFFF_FFFF);
    read_check(ADDRESS_REQUANT);
    write_check(ADDRESS_REQUANT, 32'h0000_0000, 4'b0010);
    read_check(ADDRESS_REQUANT);
    write_check(ADDRESS_REQUANT, 32'h0000_0100, 4'b0001);
    read_check(ADDRESS_REQUANT);
    for (int n = 0; n < CHANNELS; n++)
      write_check(ADDRESS_SCALE + 12'(4 * n), rng.next(), 4'(n));
    for (int n = 0; n < CHANNELS; n++)
      read_check(ADDRESS_SCALE + 12'(4 * n));
    // START without strobe 0 does nothing
    reg_write(ADDRESS_CTRL, CTRL_START, 4'hE, result);
    repeat (20)
      @(posedge core_clk);
    read_check(ADDRESS_STATUS);
    read_check(ADDRESS_CTRL);
  endtask

  task automatic test_stall();
    layer_spec previous;
    layer_spec layer;
    int shapes[4][3] = '{'{8, 64, 3}, '{30, 16, 2}, '{3, 3, 2}, '{20, 40, 2}};
    longint span;
    longint stall_start;
    longint stall_end;
    longint gap;
    real rate;
    ready_mode = READY_STRETCH;
    stretch_level = 1'b1;
    stretch_left = 300;
    initial_reset();
    previous = null;
    for (int i = 0; i < 4; i++) begin
      layer = make_layer(shapes[i][1], shapes[i][0], shapes[i][2], PROFILE_NORMAL, previous);
      finish_layer(layer);
      send_weights(layer, 10, 3);
      send_vectors(layer, 5, 3);
      launch(layer);
      previous = layer;
    end
    wait_outputs(5000);

    // A beat may wait two cycles for out_tready without slowing the drain, so out_tready high in
    // one cycle of three still gives the layer-level rate
    ready_mode = READY_THIRD;
    layer = make_layer(64, 4, 2, PROFILE_NORMAL);
    finish_layer(layer);
    send_weights(layer);
    send_vectors(layer);
    launch(layer);
    wait_outputs();
    span = layer_span(layer);
    rate = span > 0 ? real'(layer.macs()) / real'(span) : 0.0;
    note($sformatf("out_tready one cycle in three: %0.2f MACs a cycle over %0d cycles, formula %0.2f",
                   rate, span, formula_rate(layer)));
    if (rate < formula_rate(layer))
      fail($sformatf("layer rate %0.2f with out_tready high one cycle in three is below the specification's %0.2f",
                     rate, formula_rate(layer)));

    // A long stall across the end of an output tile. The requantizer's empty stages take the next
    // output tile's first drain words while out_tready is low, so once it is high again that tile's
    // first beat follows the stalled tile's last beat within the specification's bound.
    ready_mode = READY_ALWAYS;
    layer = make_layer(4, 2, 3, PROFILE_NORMAL);
    finish_layer(layer);
    send_weights(layer);
    send_vectors(layer);
    stall_start = beats_out + layer.positions * BEATS_PER_POSITION - 2;
    launch(layer);
    wait (beats_out >= stall_start);
    ready_mode = READY_LOW;
    repeat (300)
      @(posedge core_clk);
    ready_mode = READY_ALWAYS;
    stall_end = cycle;
    wait_outputs();
    if (!first_beat_cycle.exists(tile_key(layer.id, 1)) || !last_beat_cycle.exists(tile_key(layer.id, 0))) begin
      fail("long stall: output tiles 0 and 1 did not both leave");
    end else if (!last_vector_cycle.exists(tile_key(layer.id, 1))
                 || stall_end - last_vector_cycle[tile_key(layer.id, 1)] < LATENCY_LIMIT) begin
      fail("long stall: out_tready rose less than the pipeline latency after output tile 1's last vector");
    end else begin
      gap = first_beat_cycle[tile_key(layer.id, 1)] - last_beat_cycle[tile_key(layer.id, 0)];
      note($sformatf("long stall: output tile 1's first beat %0d cycles after output tile 0's last", gap));
      if (gap > STALL_REFILL_GAP)
        fail($sformatf("long stall: output tile 1's first beat %0d cycles after output tile 0's last, more than %0d",
                       gap, STALL_REFILL_GAP));
    end

    stall_sweep(2, 2, 12, 2);
    stall_sweep(1, 1, 8, 1);

    ready_mode = READY_ALWAYS;
    settle_and_check();
  endtask

  // Stall sweep at output tile ends
  // Every output tile but the last meets a stall of out_tready that starts with 1 to max_left of its
  // beats still to leave, once at each of the given delays after that beat. Together the starts stop
  // the drain arbiter at each tile of the last position while the next tile's vectors are waiting.
  localparam int SWEEP_STALL_CYCLES = 60;

  task automatic stall_sweep(int positions, int sets, int max_left, int delays);
    layer_spec layer;
    longint tile_end;
    int left;
    int delay;
    ready_mode = READY_ALWAYS;
    layer = make_layer(positions, sets, max_left * delays + 1, PROFILE_NORMAL);
    finish_layer(layer);
    send_weights(layer);
    send_vectors(layer);
    wait_outputs();
    tile_end = beats_out;
    launch(layer);
    for (int tile = 0; tile < layer.tiles - 1; tile++) begin
      left = 1 + tile % max_left;
      delay = 2 * (tile / max_left);
      tile_end += positions * BEATS_PER_POSITION;
      wait (beats_out >= tile_end - left);
      repeat (delay)
        @(posedge core_clk);
      ready_mode = READY_LOW;
      note($sformatf("stall sweep: layer %0d output tile %0d, out_tready low with %0d beats left, %0d cycles late",
                     layer.id, tile, left, delay));
      repeat (SWEEP_STALL_CYCLES)
        @(posedge core_clk);
      ready_mode = READY_ALWAYS;
    end
    wait_outputs();
  endtask

  // ---------------------------------------------------------------------
  // Same-cycle collisions

  typedef enum {COLLIDE_START, COLLIDE_PENDING, COLLIDE_SCALE, COLLIDE_REQUANT, COLLIDE_SHAPE, COLLIDE_TILES,
                COLLIDE_FORMAT, COLLIDE_FRAMING, COLLIDE_LENGTH} collide_t;

  weight_entry_t held_weights[$];
  vector_entry_t held_vectors[$];
  layer_spec collide_base;
  // Set 1 of the short packets' layers, read from its slot as this layer left it
  layer_spec collide_slots;
  // STATUS of each delay's calibration read, by delay
  bit [31:0] calibration_status[int];

  function automatic void release_held();
    case (held_watch)
      HELD_OUTPUT: ready_mode = READY_ALWAYS;
      HELD_WEIGHTS: while (held_weights.size() > 0) wgt_queue.push_back(held_weights.pop_front());
      HELD_VECTORS: while (held_vectors.size() > 0) act_queue.push_back(held_vectors.pop_front());
      default: ;
    endcase
  endfunction

  // One-vector layers that share the first one's dictionary and staging values, so only the swept
  // register is ever written between them. A SHAPE or TILES sweep and the short packets need more.
  function automatic layer_spec collide_layer(int positions = 1, int sets = 1, int tiles = 1);
    layer_spec layer;
    layer = make_layer(positions, sets, tiles, PROFILE_NORMAL, collide_base);
    layer.scale = collide_base.scale;
    layer.shift = collide_base.shift;
    layer.relu = collide_base.relu;
    layer.compute_sums();
    return layer;
  endfunction

  // An APB access that starts lead apb_clk edges after the next one, and the held event released
  // delay core cycles after that same edge. The offset is measured at the pins, from the edge that
  // ends the access's setup phase to the held event's transfer.
  task automatic collide_access(bit write, bit [11:0] address, bit [31:0] data, int lead, int delay,
                                output apb_result_t result, output longint offset);
    longint start;
    @(posedge apb_clk);
    fork
      begin
        repeat (lead)
          @(posedge apb_clk);
        #(ns(core_period / 10));
        apb_transfer(write, address, data, 4'hF, result);
      end
      begin
        repeat (delay)
          @(posedge core_clk);
        #(ns(core_period / 10));
        release_held();
      end
    join
    start = cycle;
    while (held_watch != HELD_NONE && cycle - start < 2000)
      @(posedge core_clk);
    if (held_watch != HELD_NONE) begin
      fail("held event never taken at the pins");
      held_watch = HELD_NONE;
    end
    offset = held_take_cycle - apb_setup_cycle;
  endtask

  task automatic wait_held_beat();
    longint start;
    start = cycle;
    while (!(out_tvalid === 1'b1 && expected.size() > 0 && expected[0].layer == hold_layer && expected[0].last)
           && cycle - start < 5000)
      @(posedge core_clk);
    if (out_tvalid !== 1'b1)
      fail($sformatf("layer %0d's last beat never came", hold_layer));
  endtask

  task automatic wait_input_ready(bit weights);
    longint start;
    start = cycle;
    while ((weights ? wgt_tready : act_tready) !== 1'b1 && cycle - start < 5000)
      @(posedge core_clk);
    if ((weights ? wgt_tready : act_tready) !== 1'b1)
      fail($sformatf("%s never rose", weights ? "wgt_tready" : "act_tready"));
  endtask

  task automatic read_flags(output bit [31:0] status);
    apb_result_t result;
    apb_transfer(1'b0, ADDRESS_STATUS, 32'h0, 4'h0, result);
    status = result.data;
    if (result.error)
      fail("STATUS read gave an error");
  endtask

  // Channel whose result differs between two scales, or -1
  function automatic int telling_channel(layer_spec layer, bit [15:0] first_scale[CHANNELS],
                                         bit [15:0] second_scale[CHANNELS]);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (requantize(layer.sum[channel], first_scale[channel], layer.shift, layer.relu)
          != requantize(layer.sum[channel], second_scale[channel], layer.shift, layer.relu))
        return channel;
    return -1;
  endfunction

  // The layer's packet goes in but for its last beat, which is held, and the layer is started. Its
  // preload waits for that set, and the packet's other beats land well inside the 40 cycles.
  task automatic hold_last_weight_beat(layer_spec layer);
    held_weights = layer.weight_beats(rng, 0, 0);
    while (held_weights.size() > 1)
      wgt_queue.push_back(held_weights.pop_front());
    send_vectors(layer);
    start_layer(layer);
    wait_weights_sent();
    repeat (40)
      @(posedge core_clk);
    held_watch = HELD_WEIGHTS;
  endtask

  // One attempt. With calibrate set the access is a STATUS read, and earlier tells whether the event
  // had taken effect ahead of the read's cycle. Otherwise it is the access under test, and order says
  // where the event fell against it: -1 earlier, 0 in the same cycle, 1 later. A START is taken
  // exactly when the calibration read of its delay found PENDING low.
  task automatic collide_attempt(collide_t kind, int lead, int delay, bit calibrate, int order,
                                 output bit earlier, output longint offset, output string outcome);
    layer_spec first;
    layer_spec waiting;
    layer_spec second;
    apb_result_t result;
    bit [31:0] status;
    bit [11:0] address;
    bit [31:0] value;
    bit [15:0] new_scale[CHANNELS];
    bit [15:0] done_before;
    bit starting;
    bit expect_taken;
    int channel;
    int flag;
    string flag_name;
    earlier = 1'b0;
    outcome = "";
    case (kind)
      COLLIDE_START, COLLIDE_PENDING, COLLIDE_SCALE, COLLIDE_REQUANT, COLLIDE_SHAPE, COLLIDE_TILES: begin
        starting = kind == COLLIDE_START || kind == COLLIDE_PENDING;
        expect_taken = kind == COLLIDE_START
                       || (calibration_status.exists(delay) && !calibration_status[delay][STATUS_PENDING]);
        first = collide_layer();
        send_weights(first);
        send_vectors(first);
        hold_layer = first.id;
        ready_mode = READY_HOLD;
        done_before = registers.layers_done;
        start_layer(first);
        if (kind == COLLIDE_PENDING) begin
          wait_not_pending();
          waiting = collide_layer();
          send_weights(waiting);
          send_vectors(waiting);
          start_layer(waiting);
        end
        address = ADDRESS_CTRL;
        value = CTRL_START;
        // The launch reads two positions or two output tiles only once the write is ahead of it
        if (kind == COLLIDE_SHAPE && !calibrate && order > 0)
          second = collide_layer(2, 1, 1);
        else if (kind == COLLIDE_TILES && !calibrate && order > 0)
          second = collide_layer(1, 1, 2);
        else
          second = collide_layer();
        if (kind == COLLIDE_SCALE) begin
          new_scale = collide_base.scale;
          channel = -1;
          for (int step = 1; step < 16 && channel < 0; step++) begin
            for (int n = 0; n < CHANNELS; n++)
              new_scale[n] = collide_base.scale[n] + 16'(step * 97);
            channel = telling_channel(second, collide_base.scale, new_scale);
          end
          if (channel < 0)
            fail("no channel tells the two scales apart");
          address = ADDRESS_SCALE + 12'(4 * channel);
          value = 32'(new_scale[channel]);
          if (!calibrate && order > 0)
            second.scale[channel] = new_scale[channel];
        end else if (kind == COLLIDE_REQUANT) begin
          address = ADDRESS_REQUANT;
          second.shift = collide_base.shift > 3 ? collide_base.shift - 3 : collide_base.shift + 3;
          value = second.requant_value();
          if (calibrate || order <= 0)
            second.shift = collide_base.shift;
        end else if (kind == COLLIDE_SHAPE || kind == COLLIDE_TILES) begin
          address = kind == COLLIDE_SHAPE ? ADDRESS_SHAPE : ADDRESS_TILES;
          value = 32'h1;
        end
        if (!starting || (!calibrate && expect_taken)) begin
          send_weights(second);
          send_vectors(second);
        end
        if (!starting)
          start_layer(second);
        else if (!calibrate && expect_taken)
          expect_layer(second);
        wait_held_beat();
        held_watch = HELD_OUTPUT;
        collide_access(!calibrate, calibrate ? ADDRESS_STATUS : address, value, lead, delay, result, offset);
        if (kind == COLLIDE_PENDING)
          earlier = calibrate && (!result.data[STATUS_BUSY] || result.data[31:16] != done_before);
        else
          earlier = calibrate && !result.data[kind == COLLIDE_START ? STATUS_BUSY : STATUS_PENDING];
        if (calibrate) begin
          calibration_status[delay] = result.data;
          outcome = $sformatf("STATUS %08h", result.data);
        end else if (starting) begin
          outcome = result.error ? "START refused" : "START taken";
          if (result.error == expect_taken)
            fail($sformatf("START at offset %0d from layer %0d's end %s, with PENDING %s in calibration", offset,
                           first.id, result.error ? "refused" : "taken", expect_taken ? "low" : "high"));
          if (result.error && expect_taken) begin
            repeat (second.output_beats().size())
              void'(expected.pop_back());
            vectors_owed -= second.vector_count();
            registers.layers_done--;
          end else if (!result.error && !expect_taken) begin
            send_weights(second);
            send_vectors(second);
            expect_layer(second);
          end
        end else begin
          outcome = order > 0 ? "new value used" : "old value used";
          if (result.error)
            fail($sformatf("staging write to %03h refused", address));
          else
            void'(registers.write(address, value, 4'hF, 1'b1));
        end
        wait_outputs();
        registers.pending = 1'b0;
        if (!calibrate && !starting) begin
          // The write lands in staging whichever layer it reached
          read_check(address);
          case (kind)
            COLLIDE_SCALE: write_check(address, 32'(collide_base.scale[channel]));
            COLLIDE_REQUANT: write_check(address, collide_base.requant_value());
            COLLIDE_SHAPE: write_check(address, collide_base.shape_value());
            default: write_check(address, 32'(collide_base.tiles - 1));
          endcase
        end
      end

      default: begin
        first = kind == COLLIDE_LENGTH ? collide_layer(1, 2, 1) : collide_layer();
        case (kind)
          COLLIDE_FORMAT: begin
            flag = STATUS_WGT_FORMAT;
            flag_name = "WGT_FORMAT";
            first.reserved_header_bit = 1'b1;
            wait_input_ready(1'b1);
            held_weights = first.weight_beats(rng, 0, 0);
            held_watch = HELD_WEIGHTS;
          end
          COLLIDE_LENGTH: begin
            // A one-set packet for two sets: the layer finds the packet short once set 0 has landed, so
            // holding the packet's last beat times the error. Set 1 is read as collide_slots left it.
            flag = STATUS_WGT_LENGTH;
            flag_name = "WGT_LENGTH";
            for (int n = 0; n < CHANNELS; n++)
              first.bank_word[CHANNELS + n] = collide_slots.bank_word[CHANNELS + n];
            first.packet_sets = 1;
            first.compute_sums();
            hold_last_weight_beat(first);
          end
          default: begin
            flag = STATUS_ACT_FRAMING;
            flag_name = "ACT_FRAMING";
            first.missing_last = 0;
            send_weights(first);
            start_layer(first);
            wait_input_ready(1'b0);
            held_vectors = first.vector_beats(rng, 0, 0, 1'b0);
            held_watch = HELD_VECTORS;
          end
        endcase
        collide_access(!calibrate, calibrate ? ADDRESS_STATUS : ADDRESS_CTRL, CTRL_CLEAR, lead, delay, result, offset);
        earlier = calibrate && result.data[flag];
        if (!calibrate && result.error)
          fail("CLEAR refused");
        if (kind == COLLIDE_FORMAT) begin
          send_vectors(first);
          start_layer(first);
        end
        wait_outputs();
        registers.pending = 1'b0;
        read_flags(status);
        outcome = $sformatf("STATUS %08h", calibrate ? result.data : status);
        if (!calibrate && status[flag] != (order >= 0))
          fail($sformatf("%s %0s after a CLEAR with the error %s (offset %0d)", flag_name, status[flag] ? "set" : "clear",
                         order < 0 ? "a cycle or more earlier" : (order == 0 ? "in the same cycle" : "later"), offset));
        write_check(ADDRESS_CTRL, CTRL_CLEAR, 4'h1);
      end
    endcase
  endtask

  // Calibrate with STATUS reads over the window, find the delay at which the event falls in the
  // access's own cycle, then run the access under test at every delay of the window
  task automatic collide_sweep(collide_t kind, string name, int lead, int low, int high);
    bit earlier[int];
    longint offset[int];
    bit seen;
    longint measured;
    string outcome;
    int same;
    bit ordered;
    same = low - 1;
    ordered = 1'b1;
    for (int delay = low; delay <= high; delay++) begin
      collide_attempt(kind, lead, delay, 1'b1, 0, seen, measured, outcome);
      earlier[delay] = seen;
      offset[delay] = measured;
      note($sformatf("%s calibration: delay %0d, offset %0d, event %s the read, %s", name, delay, measured,
                     seen ? "before" : "not before", outcome));
      if (!seen && same < low)
        same = delay;
      if (seen && same >= low)
        ordered = 1'b0;
      if (measured != offset[low] + (delay - low))
        ordered = 1'b0;
    end
    if (same <= low || !ordered) begin
      fail($sformatf("%s: the window %0d to %0d does not put the event in the access's own cycle", name, low, high));
      return;
    end
    note($sformatf("%s: the event meets the access at delay %0d (offset %0d)", name, same, offset[same]));
    for (int delay = low; delay <= high; delay++) begin
      collide_attempt(kind, lead, delay, 1'b0, delay < same ? -1 : (delay == same ? 0 : 1), seen, measured, outcome);
      note($sformatf("%s: delay %0d, offset %0d, %s", name, delay, measured, outcome));
      if (measured != offset[delay])
        fail($sformatf("%s: offset %0d at delay %0d, %0d in calibration", name, measured, delay, offset[delay]));
    end
  endtask

  // Runs after the main test of a run given +collide, because the sign-off bench is limited to twelve runs
  task automatic collide_sweeps();
    ready_mode = READY_ALWAYS;
    collide_base = make_layer(1, 1, 1, PROFILE_NORMAL);
    finish_layer(collide_base);
    launch_and_wait(collide_base);
    collide_sweep(COLLIDE_START, "START against a layer's end", 0, 7, 13);
    collide_sweep(COLLIDE_PENDING, "START against a layer's end with one pending", 0, 5, 13);
    collide_sweep(COLLIDE_SCALE, "SCALE write against a launch", 0, 5, 11);
    collide_sweep(COLLIDE_REQUANT, "REQUANT write against a launch", 0, 5, 11);
    collide_sweep(COLLIDE_SHAPE, "SHAPE write against a launch", 0, 5, 11);
    collide_sweep(COLLIDE_TILES, "TILES write against a launch", 0, 5, 11);
    collide_sweep(COLLIDE_FORMAT, "CLEAR against WGT_FORMAT", 0, 6, 12);
    collide_sweep(COLLIDE_FRAMING, "CLEAR against ACT_FRAMING", 0, 6, 12);

    // The short packets' layers have two sets, staged here, and read set 1 as this layer leaves it
    collide_slots = collide_layer(1, 2, 1);
    launch_and_wait(collide_slots);
    collide_sweep(COLLIDE_LENGTH, "CLEAR against WGT_LENGTH", 4, 17, 23);
    settle_and_check();
  endtask

  // LAYERS_DONE wraps at 16 bits. Identical one-vector layers run back to back, and each START is
  // written again until it is taken, which is as soon as the layer before has launched.
  task automatic test_wrap();
    layer_spec first;
    layer_spec again;
    weight_entry_t beats[$];
    vector_entry_t vectors[$];
    output_entry_t outputs[$];
    apb_result_t result;
    bit [31:0] status;
    int started;
    int fed;
    int count;
    ready_mode = READY_ALWAYS;
    initial_reset();
    first = make_layer(1, 1, 1, PROFILE_NORMAL);
    finish_layer(first);
    launch_and_wait(first);

    again = make_layer(1, 1, 1, PROFILE_NORMAL, first);
    again.bank_word = first.bank_word;
    again.vector = first.vector;
    again.scale = first.scale;
    again.relu = first.relu;
    again.compute_sums();
    again.shift = first.shift;
    beats = again.weight_beats(rng, 0, 0);
    vectors = again.vector_beats(rng, 0, 0, 1'b0);
    outputs = again.output_beats();

    // Up to 65,535, then one more to wrap and one to count on from 0
    for (int round = 0; round < 3; round++) begin
      count = round == 0 ? 16'hFFFF - int'(registers.layers_done) : 1;
      started = 0;
      fed = 0;
      while (started < count) begin
        for (; fed < started + 2 && fed < count; fed++) begin
          foreach (beats[i])
            wgt_queue.push_back(beats[i]);
          foreach (vectors[i])
            act_queue.push_back(vectors[i]);
        end
        foreach (outputs[i])
          expected.push_back(outputs[i]);
        vectors_owed += again.vector_count();
        apb_transfer(1'b1, ADDRESS_CTRL, CTRL_START, 4'h1, result);
        if (result.error) begin
          repeat (outputs.size())
            void'(expected.pop_back());
          vectors_owed -= again.vector_count();
        end else begin
          started++;
          registers.layers_done++;
        end
      end
      wait_outputs();
      repeat (20)
        @(posedge core_clk);
      read_status(status);
      note($sformatf("STATUS %08h after %0d layers", status, round == 0 ? 65535 : 65535 + round));
      if (status[31:16] != registers.layers_done || status[STATUS_BUSY] || status[STATUS_PENDING])
        fail($sformatf("STATUS %08h after the wrap test's round %0d, expected LAYERS_DONE %04h and idle",
                       status, round, registers.layers_done));
    end
    settle_and_check();
  endtask

  // ---------------------------------------------------------------------
  // Reset tests

  // A layer small enough to run after every reset
  function automatic layer_spec small_layer(int positions = 8, int sets = 6, int tiles = 2);
    layer_spec layer;
    layer = make_layer(positions, sets, tiles, PROFILE_NORMAL);
    finish_layer(layer);
    return layer;
  endfunction

  function automatic layer_spec random_small_layer(int positions_low, int positions_high, int sets_low, int sets_high,
                                                   int tiles);
    int positions;
    int sets;
    positions = rng.range(positions_low, positions_high);
    sets = rng.range(sets_low, sets_high);
    return small_layer(positions, sets, tiles);
  endfunction

  task automatic launch_and_wait(layer_spec layer);
    send_weights(layer, 10, 3);
    send_vectors(layer, 10, 3);
    launch(layer);
    wait_outputs();
  endtask

  // Core reset in mid-traffic, with beats and an access presented in the first cycle after it
  task automatic core_reset_episode(string phase, bit with_apb);
    layer_spec busy_layer;
    layer_spec next_layer;
    apb_result_t result;
    bit [31:0] value;
    longint start;
    longint beats_before;
    longint outputs_before;
    busy_layer = random_small_layer(4, 16, 8, 20, 2);
    next_layer = random_small_layer(phase == "weights" ? 8 : 1, 12, phase == "weights" ? 4 : 2, 8,
                                    1 + int'(rng.chance(50)));
    // Core reset clears the dictionaries, so a packet without DICT decodes coded weights to 0.
    // Row r of set s reads entry 4 s + r in every column, ReLU is off and no scale is 0, so any
    // entry that survived the reset shows in its channel.
    if (phase == "weights") begin
      for (int set = 0; set < 4; set++)
        for (int channel = 0; channel < CHANNELS; channel++)
          for (int row = 0; row < ROWS; row++)
            next_layer.bank_word[set * CHANNELS + channel][8*row +: 8] = weight_byte(2'b00, 4'(4 * set + row));
      next_layer.send_dictionary = 1'b0;
      next_layer.relu = 1'b0;
      foreach (next_layer.scale[n])
        if (next_layer.scale[n] == 0)
          next_layer.scale[n] = 16'd1;
      foreach (next_layer.dictionary[i])
        next_layer.dictionary[i] = 8'h00;
      finish_layer(next_layer);
    end
    send_weights(busy_layer, 10, 3);
    send_vectors(busy_layer, 10, 3);
    start = cycle;
    beats_before = beats_taken;
    outputs_before = beats_out;
    case (phase)
      "weights": begin
        while (beats_taken - beats_before < 200 && cycle - start < 5000)
          @(posedge core_clk);
      end
      "compute": begin
        launch(busy_layer);
        while (act_queue.size() > busy_layer.vector_count() * 3 / 4 && cycle - start < 20000)
          @(posedge core_clk);
      end
      "drain": begin
        launch(busy_layer);
        while (beats_out - outputs_before < 10 && cycle - start < 20000)
          @(posedge core_clk);
      end
      default: begin
        ready_mode = READY_LOW;
        launch(busy_layer);
        while (out_tvalid !== 1'b1 && cycle - start < 20000)
          @(posedge core_clk);
        repeat (rng.range(5, 50))
          @(posedge core_clk);
      end
    endcase
    note($sformatf("core reset during %s, APB reset %0b", phase, with_apb));
    wait_fraction();
    fork
      pulse_reset(1'b1, with_apb);
      begin
        // Beats of the next layer are presented during the reset and stay presented after it
        repeat (5)
          @(posedge core_clk);
        send_weights(next_layer);
        send_vectors(next_layer);
      end
      if (!with_apb) begin
        repeat (2)
          @(posedge core_clk);
        read_check(ADDRESS_ID);
      end
    join
    ready_mode = READY_RANDOM;
    reg_read(ADDRESS_SHAPE, value, result);
    read_check(ADDRESS_STATUS);
    launch(next_layer);
    wait_outputs();
  endtask

  // Core reset asserted at every core cycle of an APB read or write
  task automatic core_reset_cuts(int tries);
    apb_result_t result;
    bit [31:0] value;
    bit [31:0] old_value;
    int outcomes[4];
    for (int i = 0; i < tries; i++) begin
      bit write;
      write = i % 2 == 1;
      write_check(ADDRESS_SHAPE, 32'h0015_0007 + 32'(i));
      old_value = registers.shape;
      fork
        begin
          if (write)
            apb_transfer(1'b1, ADDRESS_SHAPE, 32'h0200_0021, 4'hF, result);
          else
            apb_transfer(1'b0, ADDRESS_SHAPE, 32'h0, 4'h0, result);
        end
        begin
          @(posedge apb_clk);
          #(ns(core_period * (i / 2) + core_period * rng.fraction(5, 95)));
          pulse_reset(1'b1, 1'b0);
        end
      join
      if (result.cut)
        fail("APB transfer cut without an APB reset");
      else if (result.core_low_at_start && !result.error)
        fail($sformatf("try %0d: access started in core reset without an error", i));
      else if (result.error && result.data != 0)
        fail($sformatf("try %0d: error with read data %08h", i, result.data));
      else if (!write && !result.error && result.data != old_value)
        fail($sformatf("try %0d: read cut by core reset gave %08h with OKAY, old value %08h", i, result.data, old_value));
      outcomes[2 * int'(write) + int'(result.error)]++;
      // After the reset the register holds its reset value, so a cut write had no effect
      repeat (4)
        @(posedge apb_clk);
      read_check(ADDRESS_SHAPE);
      if (i % 6 == 5)
        launch_and_wait(random_small_layer(1, 6, 1, 3, 1));
    end
    note($sformatf("reads cut by core reset: %0d OKAY, %0d error; writes: %0d OKAY, %0d error",
                   outcomes[0], outcomes[1], outcomes[2], outcomes[3]));
  endtask

  // APB reset asserted at every core cycle of an APB read or write
  task automatic apb_reset_cuts(int tries);
    apb_result_t result;
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] new_value;
    for (int i = 0; i < tries; i++) begin
      bit write;
      write = i % 2 == 1;
      old_value = registers.scale[5];
      new_value = 32'(rng.next() & SCALE_MASK);
      fork
        begin
          if (write)
            apb_transfer(1'b1, ADDRESS_SCALE + 12'd20, new_value, 4'hF, result);
          else
            apb_transfer(1'b0, ADDRESS_SCALE + 12'd20, 32'h0, 4'h0, result);
        end
        begin
          @(posedge apb_clk);
          #(ns(core_period * (i / 2) + core_period * rng.fraction(5, 95)));
          pulse_reset(1'b0, 1'b1);
        end
      join
      if (!result.cut && result.error)
        fail($sformatf("try %0d: APB access gave an error with the core running", i));
      if (!result.cut && !write && result.data != old_value)
        fail($sformatf("try %0d: read gave %08h, expected %08h", i, result.data, old_value));
      // An access in the first cycle after the reset completes normally
      wait (apb_rst_n === 1'b1);
      apb_transfer(1'b0, ADDRESS_SCALE + 12'd20, 32'h0, 4'h0, result);
      if (result.error || result.cut)
        fail($sformatf("try %0d: first read after APB reset failed", i));
      else if (result.cycles > APB_RESET_ACCESS_CYCLES)
        fail($sformatf("try %0d: first read after APB reset took %0d apb_clk cycles", i, result.cycles));
      else if (write && result.data != old_value && result.data != new_value)
        fail($sformatf("try %0d: SCALE[5] %08h after a cut write, expected %08h or %08h",
                       i, result.data, old_value, new_value));
      else if (!write && result.data != old_value)
        fail($sformatf("try %0d: SCALE[5] %08h after APB reset, expected %08h", i, result.data, old_value));
      registers.scale[5] = result.data;
      if (i % 6 == 5)
        launch_and_wait(random_small_layer(1, 6, 1, 3, 1));
    end
  endtask

  task automatic first_access_after_apb_reset();
    bit [31:0] value;
    apb_result_t result;
    wait (apb_rst_n === 1'b1);
    reg_read(ADDRESS_SHAPE, value, result);
    if (result.error || result.cut)
      fail("first access after APB reset failed");
    else if (result.cycles > APB_RESET_ACCESS_CYCLES)
      fail($sformatf("first access after APB reset took %0d apb_clk cycles", result.cycles));
  endtask

  // Every staging register and scale keeps its value
  task automatic check_registers_kept();
    read_check(ADDRESS_SHAPE);
    read_check(ADDRESS_TILES);
    read_check(ADDRESS_REQUANT);
    for (int n = 0; n < CHANNELS; n++)
      read_check(ADDRESS_SCALE + 12'(4 * n));
  endtask

  task automatic test_reset_core();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    initial_reset();
    launch_and_wait(small_layer());
    core_reset_episode("weights", 1'b0);
    core_reset_episode("compute", 1'b0);
    core_reset_episode("drain", 1'b0);
    core_reset_episode("stall", 1'b0);

    // With test_mode high the core reset follows the pin
    test_mode = 1'b1;
    core_reset_episode("compute", 1'b0);
    launch_and_wait(small_layer());
    test_mode = 1'b0;

    core_reset_cuts(60);
    launch_and_wait(small_layer());
    settle_and_check();
  endtask

  task automatic test_reset_apb();
    layer_spec layer;
    longint start;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    initial_reset();
    launch_and_wait(small_layer());

    // APB reset while a layer runs and an access is under way
    for (int i = 0; i < 3; i++) begin
      layer = random_small_layer(4, 16, 10, 30, 2);
      send_weights(layer, 10, 3);
      send_vectors(layer, 10, 3);
      program_layer(layer);
      start_layer(layer);
      start = cycle;
      while (act_queue.size() > layer.vector_count() / 2 && cycle - start < 20000)
        @(posedge core_clk);
      fork
        begin
          apb_result_t result;
          apb_transfer(1'b0, ADDRESS_REQUANT, 32'h0, 4'h0, result);
        end
        begin
          @(posedge apb_clk);
          #(ns(core_period * rng.range(0, 12)));
          #(ns(core_period * rng.fraction(5, 95)));
          pulse_reset(1'b0, 1'b1);
        end
      join
      first_access_after_apb_reset();
      check_registers_kept();
      wait_not_pending();
      wait_outputs();
    end
    apb_reset_cuts(60);
    check_registers_kept();
    launch_and_wait(small_layer());
    settle_and_check();
  endtask

  task automatic test_reset_both();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    initial_reset();
    launch_and_wait(small_layer());
    core_reset_episode("compute", 1'b1);
    core_reset_episode("weights", 1'b1);
    core_reset_episode("stall", 1'b1);
    // Both resets across an access
    for (int i = 0; i < 16; i++) begin
      apb_result_t result;
      write_check(ADDRESS_TILES, 32'(i + 1));
      fork
        apb_transfer(i % 2 == 1, ADDRESS_TILES, 32'h0000_0077, 4'hF, result);
        begin
          @(posedge apb_clk);
          #(ns(core_period * 2 * i + core_period * rng.fraction(5, 95)));
          pulse_reset(1'b1, 1'b1);
        end
      join
      wait (apb_rst_n === 1'b1);
      repeat (4)
        @(posedge apb_clk);
      read_check(ADDRESS_TILES);
      if (i % 4 == 3)
        launch_and_wait(random_small_layer(1, 6, 1, 3, 1));
    end
    launch_and_wait(small_layer());
    settle_and_check();
  endtask

  // Unknown and random inputs before and into the reset, out_tready low across it
  task automatic test_random_start();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scramble_inputs = 1'b1;
    ready_mode = READY_LOW;
    repeat (2)
      @(posedge core_clk);
    checks_on = 1'b1;
    #(ns(reset_length / 2));
    scramble_inputs = 1'b0;
    #(ns(reset_length / 2));
    wait_fraction();
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (200)
      @(posedge core_clk);
    if (beats_out != 0)
      fail("output beat with out_tready low");
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    launch_and_wait(random_small_layer(1, 20, 1, 12, 2));
    launch_and_wait(random_small_layer(1, 20, 1, 12, 2));
    settle_and_check();
  endtask

  // ---------------------------------------------------------------------
  // Reference self-test against the specification's examples

  task automatic check_reference();
    if (requantize(-37, 3, 1, 1'b0) != -56)
      fail("reference requantizer: -37 x 3 >> 1 should give -56");
    if (requantize(5, 1, 1, 1'b0) != 2)
      fail("reference requantizer: 5 >> 1 should give 2");
    if (requantize(7, 1, 1, 1'b0) != 4)
      fail("reference requantizer: 7 >> 1 should give 4");
    if (requantize(-5, 1, 1, 1'b0) != -2 || requantize(-7, 1, 1, 1'b0) != -4)
      fail("reference requantizer: negative ties");
    if (requantize(-37, 3, 1, 1'b1) != 0 || requantize(1000, 1, 0, 1'b0) != 127
        || requantize(-1000, 1, 0, 1'b0) != -128)
      fail("reference requantizer: ReLU or clip");
    if (requantize(64'sd67108864, 1, 20, 1'b0) != 64 || requantize(64'sd67108864, 65535, 31, 1'b0) != 127
        || requantize(-64'sd67108864, 1, 19, 1'b0) != -128)
      fail("reference requantizer: full-range sums");
    if (weight_byte(2'b01, 4'h0) != 8'h01 || weight_byte(2'b00, 4'h0) != 8'h80 || weight_byte(2'b11, 4'hF, 1'b1) != 8'h7F)
      fail("reference weight encoding");
  endtask

  // ---------------------------------------------------------------------
  // Main

  initial begin : main
    longint budget_cycles;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    rng = new(64'(seed));
    registers = new();
    act_rng = new(64'(seed) + 101);
    wgt_rng = new(64'(seed) + 202);
    out_rng = new(64'(seed) + 303);
    apb_rng = new(64'(seed) + 404);
    reset_length = RESET_CORE_CYCLES * core_period;
    if (reset_length < RESET_APB_CYCLES * APB_PERIOD_NS)
      reset_length = RESET_APB_CYCLES * APB_PERIOD_NS;
    apb_phase = core_period * rng.range(0, 3);
    apb_phase += core_period * rng.fraction(15, 85);
    next_layer_id = 1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    // The pins start high and fall here, at time 0, so the reset synchronizers' asynchronous
    // clears see an edge even when every flop starts at a random value.
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_clk = 1'b0;
    apb_clk = 1'b0;
    $display("bench: test %s, seed %0d, core period %0.3f ns, apb_clk phase %0.3f ns, reset %0.1f ns",
             test_name, seed, core_period, apb_phase, reset_length);
    fork
      forever #(ns(core_period / 2.0)) core_clk = ~core_clk;
      begin
        #(ns(apb_phase));
        forever #(ns(APB_PERIOD_NS / 2.0)) apb_clk = ~apb_clk;
      end
    join_none

    case (test_name)
      "workload": budget_cycles = 60000;
      "streamed": budget_cycles = 300000;
      // B1's packet run adds the cuts that release 1.0 fails, about 190,000 cycles, so twice that
      "packet": budget_cycles = 400000;
      "wrap": budget_cycles = 8000000;
      default: budget_cycles = 150000;
    endcase
    fork
      begin
        #(ns(core_period * budget_cycles));
        fail($sformatf("watchdog: test %s ran past its budget of %0d cycles", test_name, budget_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    check_reference();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "streamed": test_streamed();
      "sequence": test_sequence();
      "parity": test_parity();
      "stall": test_stall();
      "packet": test_packet();
      "wrap": test_wrap();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "random_start": test_random_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if ($test$plusargs("collide"))
      collide_sweeps();

    note($sformatf("%0d APB transfers, the longest %0d apb_clk cycles", apb_transfers, apb_longest));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
