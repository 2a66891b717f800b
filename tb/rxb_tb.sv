// ----------------------------------------------------------------------
// rxb_tb.sv
// Self-checking top-level testbench of rxb
// ----------------------------------------------------------------------

module rxb_tb;

  import rxb_ref::*;

  // ====================================================================
  // Clocks, resets and pins
  // ====================================================================

  logic clk_n    = 1'b0;
  logic clk_s    = 1'b0;
  logic clk_apb  = 1'b0;
  logic scan_clk = 1'b0;

  logic rst_north_n = 1'b0;
  logic rst_south_n = 1'b0;
  logic rst_apb_n   = 1'b0;

  logic [3:0]        in_valid;
  logic [3:0]        in_start;
  logic [3:0]        in_end;
  logic [3:0][3:0]   in_empty;
  logic [3:0][1:0]   in_dest;
  logic [3:0][1:0]   in_pass;
  logic [3:0][127:0] in_data;
  logic [3:0][2:0]   in_credit;

  logic [3:0]        out_valid;
  logic [3:0]        out_start;
  logic [3:0]        out_end;
  logic [3:0]        out_error;
  logic [3:0][3:0]   out_empty;
  logic [3:0][1:0]   out_pass;
  logic [3:0][127:0] out_data;
  logic [3:0][2:0]   out_credit;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;
  logic [2:0]  apb_pprot   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic [15:0] scan_out;

  initial begin
    in_valid   = '0;
    in_start   = '0;
    in_end     = '0;
    in_empty   = '0;
    in_dest    = '0;
    in_pass    = '0;
    in_data    = '0;
    out_credit = '0;
  end

  // Both core clocks switch in one process, so that no edge of one falls
  // between the edges of the other in a zero-delay simulation
  real core_high_ns;
  real core_low_ns;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    core_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns  = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
    forever begin
      #(core_low_ns);
      clk_n = 1'b1;
      clk_s = 1'b1;
      #(core_high_ns);
      clk_n = 1'b0;
      clk_s = 1'b0;
    end
  end

  // A test may lengthen one low phase of clk_apb to move its phase
  // against the core clocks
  real apb_shift_ns = 0.0;

  initial begin
    real apb_start_ns;
    if (!$value$plusargs("apb_phase_ns=%f", apb_start_ns)) apb_start_ns = 1.3;
    #(apb_start_ns);
    forever begin
      #5.0 clk_apb = 1'b1;
      #5.0 clk_apb = 1'b0;
      if (apb_shift_ns > 0.0) begin
        #(apb_shift_ns);
        apb_shift_ns = 0.0;
      end
    end
  end

  // ====================================================================
  // Device under test
  // ====================================================================

  rxb dut (
    .clk_n          (clk_n),
    .clk_s          (clk_s),
    .clk_apb        (clk_apb),
    .scan_clk       (scan_clk),
    .rst_north_n    (rst_north_n),
    .rst_south_n    (rst_south_n),
    .rst_apb_n      (rst_apb_n),
    .in0_cell_valid (in_valid[0]),
    .in0_cell_start (in_start[0]),
    .in0_cell_end   (in_end[0]),
    .in0_cell_empty (in_empty[0]),
    .in0_cell_dest  (in_dest[0]),
    .in0_cell_pass  (in_pass[0]),
    .in0_cell_data  (in_data[0]),
    .in0_credit     (in_credit[0]),
    .in1_cell_valid (in_valid[1]),
    .in1_cell_start (in_start[1]),
    .in1_cell_end   (in_end[1]),
    .in1_cell_empty (in_empty[1]),
    .in1_cell_dest  (in_dest[1]),
    .in1_cell_pass  (in_pass[1]),
    .in1_cell_data  (in_data[1]),
    .in1_credit     (in_credit[1]),
    .in2_cell_valid (in_valid[2]),
    .in2_cell_start (in_start[2]),
    .in2_cell_end   (in_end[2]),
    .in2_cell_empty (in_empty[2]),
    .in2_cell_dest  (in_dest[2]),
    .in2_cell_pass  (in_pass[2]),
    .in2_cell_data  (in_data[2]),
    .in2_credit     (in_credit[2]),
    .in3_cell_valid (in_valid[3]),
    .in3_cell_start (in_start[3]),
    .in3_cell_end   (in_end[3]),
    .in3_cell_empty (in_empty[3]),
    .in3_cell_dest  (in_dest[3]),
    .in3_cell_pass  (in_pass[3]),
    .in3_cell_data  (in_data[3]),
    .in3_credit     (in_credit[3]),
    .out0_cell_valid(out_valid[0]),
    .out0_cell_start(out_start[0]),
    .out0_cell_end  (out_end[0]),
    .out0_cell_error(out_error[0]),
    .out0_cell_empty(out_empty[0]),
    .out0_cell_pass (out_pass[0]),
    .out0_cell_data (out_data[0]),
    .out0_credit    (out_credit[0]),
    .out1_cell_valid(out_valid[1]),
    .out1_cell_start(out_start[1]),
    .out1_cell_end  (out_end[1]),
    .out1_cell_error(out_error[1]),
    .out1_cell_empty(out_empty[1]),
    .out1_cell_pass (out_pass[1]),
    .out1_cell_data (out_data[1]),
    .out1_credit    (out_credit[1]),
    .out2_cell_valid(out_valid[2]),
    .out2_cell_start(out_start[2]),
    .out2_cell_end  (out_end[2]),
    .out2_cell_error(out_error[2]),
    .out2_cell_empty(out_empty[2]),
    .out2_cell_pass (out_pass[2]),
    .out2_cell_data (out_data[2]),
    .out2_credit    (out_credit[2]),
    .out3_cell_valid(out_valid[3]),
    .out3_cell_start(out_start[3]),
    .out3_cell_end  (out_end[3]),
    .out3_cell_error(out_error[3]),
    .out3_cell_empty(out_empty[3]),
    .out3_cell_pass (out_pass[3]),
    .out3_cell_data (out_data[3]),
    .out3_credit    (out_credit[3]),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // ====================================================================
  // Run state
  // ====================================================================

  model  ref_model;
  string test_name;
  int    seed;
  bit    trace;
  int    errors;
  longint cycle;
  longint cycle_limit;
  event   cycle_done;
  longint run_cycles;
  string  failed_tests;

  // Reset tracking per core domain (0 north, 1 south)
  longint fall_cycle [2];
  bit     released   [2];
  longint rise_cycle [2];
  bit     flushed    [2];

  // Egress pipe models
  typedef struct packed {
    logic [1:0] kind;
    cell_t      item;
  } send_t;

  localparam logic [1:0] CREDITED   = 2'd0;
  localparam logic [1:0] UNCREDITED = 2'd1;
  localparam logic [1:0] FREE       = 2'd2;
  localparam logic [1:0] IDLE       = 2'd3;

  send_t  egress_queue   [4][4][$];
  send_t  captured       [4];
  cell_t  inject_cell    [4];
  bit     inject_valid   [4];
  bit     captured_valid [4];
  int     egress_credit  [4][3];
  bit     cap_reported   [4][3];
  int     egress_pointer [4];
  int     egress_gap_pct [4];
  bit     overflow_go    [4];
  bit     egress_in_order[4];
  bit     idle_junk;
  int     packet_serial;
  int     sends          [4];

  // Traffic generators
  int gen_mode      [4];
  int gen_dest      [4];
  int gen_dest_mask [4];
  int gen_channels  [4];
  int gen_min_len   [4];
  int gen_max_len   [4];

  // Ingress pipe models
  longint credit_due     [4][4][$];
  int     ingress_count  [4][3];
  bit     ingress_stall  [4][3];
  int     ingress_release[4][3];
  int     delay_min      [4];
  int     delay_max      [4];
  int     skip_pct       [4];
  longint port_cells     [4];
  longint channel_cells  [4][3];

  // Held output values
  logic [139:0] out_last [4];

  // Throughput window
  longint window_start;
  longint window_cells;
  localparam int WINDOW = 2000;

  // A packet gives its descriptor entry back before its cells have left the
  // prefetch, the crossbar register and the pins (interface datasheet, 4)
  localparam int DESCRIPTOR_SLACK = rxb_pkg::PREFETCH_DEPTH_DEFAULT + 3;

  // Credit latency probe
  longint credit_probe_cycle [4];
  longint credit_probe_seen  [4];

  // Delivery record by packet serial, from bits 111:88 of every cell
  int     packet_length [int];
  int     packet_dest   [int];
  int     packet_cells  [int];
  longint packet_end    [int];
  longint start_driven  [int];

  // Cells of every channel in arrival order, per intake and delivery port,
  // kept while order_check is set
  bit            order_check;
  logic [127:0]  arrival_queue [4][4][$];
  int            order_faults;

  // Egress credit lag: a credit becomes usable a random number of cycles
  // after it is received, at most lag_max of its channel
  int     egress_lag_max [3];
  longint egress_usable  [4][4][$];

  // Round-robin record per delivery port and channel. The source pipe
  // is read from bits 123:120 of each start cell, where cell_data puts it.
  bit rotation_on   [4][3];
  int rotation_seen [4][3];
  int rotation_last [4][3];
  int rotation_left [4][4][3];

  // ====================================================================
  // Reporting
  // ====================================================================

  // While a quota is set, errors beyond it are counted apart and
  // end_quota reports them as one
  int quota       = -1;
  int over_quota  = 0;
  int loose_errors = 0;
  int test_errors_start;

  function automatic void fail(string text);
    if (quota == 0) begin
      over_quota++;
      return;
    end
    if (quota > 0) quota--;
    else loose_errors++;
    errors++;
    if (quota >= 0 || errors - test_errors_start <= 12) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    if (loose_errors == 40) begin
      $display("ERROR too many errors, stopping");
      $display("BENCH FAIL %s", test_name);
      $finish;
    end
  endfunction

  function automatic void end_quota(string what);
    quota = over_quota > 0;
    if (over_quota > 0) fail($sformatf("%s: %0d more errors", what, over_quota));
    quota      = -1;
    over_quota = 0;
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", run_cycles + cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", failed_tests.substr(1, failed_tests.len() - 1), errors);
    end
    $finish;
  endtask

  // ====================================================================
  // Domains
  // ====================================================================

  function automatic logic reset_pin(int domain);
    return domain == 0 ? rst_north_n : rst_south_n;
  endfunction

  // No cell and no credit may leave a core domain from the third edge
  // after its reset pin falls until 16 cycles after the pin rises
  function automatic bit quiet(int domain);
    if (!reset_pin(domain)) return cycle >= fall_cycle[domain] + 4;
    return cycle < rise_cycle[domain] + 17;
  endfunction

  task automatic core_reset_assert(int domain);
    if (domain == 0) rst_north_n <= 1'b0;
    else rst_south_n <= 1'b0;
    fall_cycle[domain] = cycle;
    flushed[domain]    = 0;
    for (int p = 0; p < 4; p++) begin
      if (domain_of(p) == domain) ref_model.source_cut(p);
    end
  endtask

  // Drive the release at a negedge; the domain copies its configuration
  task automatic core_reset_release(int domain);
    if (domain == 0) rst_north_n <= 1'b1;
    else rst_south_n <= 1'b1;
    rise_cycle[domain] = cycle;
    released[domain]   = 1;
    ref_model.apply_configuration(domain);
    for (int q = 0; q < 4; q++) begin
      if (domain_of(q) == domain) begin
        for (int c = 0; c < 3; c++) begin
          ingress_count[q][c] = ref_model.delivery_limit(q, c);
          credit_due[q][c]    = {};
        end
      end
    end
  endtask

  // ====================================================================
  // Per-cycle models and checks
  // ====================================================================

  function automatic logic [127:0] cell_data(int pipe, int channel, int serial, int index);
    return {4'hC, pipe[3:0], channel[3:0], 4'($urandom()), serial[23:0], 4'($urandom()),
            index[11:0], $urandom(), $urandom(), 8'($urandom())};
  endfunction

  function automatic void queue_packet(int pipe, int destination, int channel, int length,
                                       logic [1:0] kind = CREDITED);
    send_t entry;
    int    stream;
    packet_serial++;
    packet_length[packet_serial] = length;
    packet_dest[packet_serial]   = destination;
    stream = channel;
    for (int i = 0; i < length; i++) begin
      entry.kind       = kind;
      entry.item       = '0;
      entry.item.start = i == 0;
      entry.item.last  = i == length - 1;
      entry.item.empty = 4'($urandom());
      entry.item.dest  = i == 0 ? 2'(destination) : 2'($urandom());
      entry.item.pass  = 2'(channel);
      entry.item.data  = cell_data(pipe, channel, packet_serial, i);
      egress_queue[pipe][stream].push_back(entry);
    end
  endfunction

  function automatic void queue_cell(int pipe, cell_t item, logic [1:0] kind = CREDITED);
    send_t entry;
    entry.kind = kind;
    entry.item = item;
    egress_queue[pipe][item.pass].push_back(entry);
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic void generate_traffic(int pipe);
    int channel;
    int destination;
    if (gen_mode[pipe] == 0) return;
    channel = $urandom_range(2, 0);
    if (!gen_channels[pipe][channel]) return;
    if (egress_queue[pipe][channel].size() >= 4) return;
    destination = gen_dest[pipe];
    if (destination < 0) begin
      do begin
        destination = $urandom_range(3, 0);
      end while (!gen_dest_mask[pipe][destination]);
    end
    queue_packet(pipe, destination, channel, pick(gen_min_len[pipe], gen_max_len[pipe]));
  endfunction

  // With every source backlogged, a new packet goes to the first source
  // after the last winner that still has packets waiting. The first two
  // packets are not checked, because the pointer that earlier traffic left
  // is not visible at the pins.
  function automatic void check_rotation(int q, int channel, int source);
    int expected;
    rotation_seen[q][channel]++;
    if (rotation_seen[q][channel] > 2) begin
      expected = -1;
      for (int k = 1; k < 4 && expected < 0; k++) begin
        if (rotation_left[(rotation_last[q][channel] + k) % 4][q][channel] > 0) begin
          expected = (rotation_last[q][channel] + k) % 4;
        end
      end
      if (expected >= 0 && source != expected) begin
        fail($sformatf("out%0d granted in%0d on channel %0d after in%0d, expected in%0d by round robin",
                       q, source, channel, rotation_last[q][channel], expected));
      end
    end
    rotation_left[source][q][channel]--;
    rotation_last[q][channel] = source;
  endfunction

  function automatic string cell_name(logic [127:0] data);
    return $sformatf("cell %0d of packet %0d (channel %0d)", data[83:72], data[111:88], data[119:116]);
  endfunction

  // Without contention the cells of one intake port to one delivery port
  // leave in arrival order, whatever their channels
  function automatic void check_order(int q, logic [127:0] data);
    int p;
    int index;
    p     = data[123:120];
    index = -1;
    foreach (arrival_queue[p][q][k]) begin
      if (arrival_queue[p][q][k] == data) begin
        index = k;
        break;
      end
    end
    if (index < 0) return;
    if (index > 0) begin
      order_faults++;
      fail($sformatf("out%0d sent %s from in%0d ahead of %0d older cells, the oldest %s",
                     q, cell_name(data), p, index, cell_name(arrival_queue[p][q][0])));
    end
    arrival_queue[p][q].delete(index);
  endfunction

  function automatic void check_output(int q);
    cell_t  item;
    string  fault;
    int     channel;
    int     domain;
    logic [139:0] now;

    domain = domain_of(q);
    now    = {out_start[q], out_end[q], out_error[q], out_empty[q], out_pass[q], out_data[q]};

    if (!out_valid[q]) begin
      if (reset_pin(domain) && !quiet(domain) && now !== out_last[q]) begin
        fail($sformatf("out%0d outputs changed while out%0d_cell_valid was low", q, q));
      end
      out_last[q] = now;
      return;
    end
    out_last[q] = now;

    // From power-up the domain's registers keep their first values until
    // its reset, which reaches them through the reset synchroniser on the
    // domain's own edges (specification, section 6.3), has cleared them.
    // Cells in those first cycles, before the pin has ever risen, are not
    // judged.
    if (!released[domain] && cycle < fall_cycle[domain] + 4) return;

    if (quiet(domain)) begin
      fail($sformatf("out%0d sent a cell %s", q, reset_pin(domain) ?
           $sformatf("%0d cycles after its reset pin rose", cycle - rise_cycle[domain]) :
           "while its domain was in reset"));
      return;
    end

    item       = '0;
    item.start = out_start[q];
    item.last  = out_end[q];
    item.error = out_error[q];
    item.empty = out_empty[q];
    item.pass  = out_pass[q];
    item.data  = out_data[q];
    channel    = item.pass;

    if (credit_probe_cycle[q] >= 0 && credit_probe_seen[q] < 0) credit_probe_seen[q] = cycle;

    // Credit counter as the ingress pipe sees it
    if (reset_pin(domain) && channel < 3) begin
      if (ingress_count[q][channel] <= 0) begin
        fail($sformatf("out%0d sent a cell on channel %0d without a credit (limit %0d)",
                       q, channel, ref_model.delivery_limit(q, channel)));
      end else begin
        ingress_count[q][channel]--;
        begin
          longint due;
          due = cycle + pick(delay_min[q], delay_max[q]);
          if (credit_due[q][channel].size() > 0 &&
              due <= credit_due[q][channel][credit_due[q][channel].size() - 1]) begin
            due = credit_due[q][channel][credit_due[q][channel].size() - 1] + 1;
          end
          credit_due[q][channel].push_back(due);
        end
      end
    end

    if (trace) $display("%0d out%0d %s", cycle, q, cell_text(item));
    fault = ref_model.deliver(q, item, cycle);
    if (fault != "") fail(fault);
    else if (item.start && rotation_on[q][channel]) check_rotation(q, channel, item.data[123:120]);

    if (item.data[127:124] == 4'hC && !item.error) begin
      int serial;
      check_order(q, item.data);
      serial = item.data[111:88];
      packet_cells[serial] = packet_cells.exists(serial) ? packet_cells[serial] + 1 : 1;
      if (item.last) packet_end[serial] = cycle;
    end

    port_cells[q]++;
    if (channel < 3) channel_cells[q][channel]++;
    if (window_start >= 0 && cycle > window_start && cycle <= window_start + WINDOW) begin
      window_cells++;
    end
  endfunction

  function automatic void sample_credits(int p);
    int domain;
    domain = domain_of(p);
    if (in_credit[p] == 3'b000) return;
    if (quiet(domain)) begin
      fail($sformatf("in%0d returned credits %03b %s", p, in_credit[p], reset_pin(domain) ?
           $sformatf("%0d cycles after its reset pin rose", cycle - rise_cycle[domain]) :
           "while its domain was in reset"));
      return;
    end
    if (!reset_pin(domain)) return;
    for (int c = 0; c < 3; c++) begin
      if (!in_credit[p][c]) continue;
      egress_credit[p][c]++;
      if (egress_lag_max[c] > 0) begin
        longint usable;
        usable = cycle + pick(0, egress_lag_max[c] - 1);
        if (egress_usable[p][c].size() > 0 &&
            usable < egress_usable[p][c][egress_usable[p][c].size() - 1]) begin
          usable = egress_usable[p][c][egress_usable[p][c].size() - 1];
        end
        egress_usable[p][c].push_back(usable);
      end
    end
    if (trace) $display("%0d in%0d credit %03b, holds %0d %0d %0d, descriptors %0d %0d %0d", cycle, p,
                        in_credit[p], egress_credit[p][0], egress_credit[p][1], egress_credit[p][2],
                        ref_model.held_descriptors[p][0], ref_model.held_descriptors[p][1],
                        ref_model.held_descriptors[p][2]);
  endfunction

  function automatic void check_caps(int p);
    int d;
    d = domain_of(p);
    if (!reset_pin(d)) return;
    for (int c = 0; c < 3; c++) begin
      if (cap_reported[p][c]) continue;
      if (egress_credit[p][c] > ref_model.credit_cap(p, c)) begin
        fail($sformatf("in%0d gave %0d credits on channel %0d, above the cap of %0d",
                       p, egress_credit[p][c], c, ref_model.credit_cap(p, c)));
        cap_reported[p][c] = 1;
      end else if (egress_credit[p][c] + ref_model.cells_inside[p][c] >
                   int'(ref_model.active_region[d][c]) + rxb_pkg::PREFETCH_DEPTH_DEFAULT) begin
        fail($sformatf("in%0d holds %0d credits on channel %0d with %0d cells inside (region %0d)",
                       p, egress_credit[p][c], c, ref_model.cells_inside[p][c],
                       ref_model.active_region[d][c]));
        cap_reported[p][c] = 1;
      end else if (egress_credit[p][c] + ref_model.held_descriptors[p][c] >
                   int'(ref_model.active_desc[d][c]) + DESCRIPTOR_SLACK) begin
        fail($sformatf("in%0d holds out %0d credits on channel %0d while %0d packets hold descriptor entries (share %0d)",
                       p, egress_credit[p][c], c, ref_model.held_descriptors[p][c],
                       ref_model.active_desc[d][c]));
        cap_reported[p][c] = 1;
      end
    end
  endfunction

  function automatic void drive_egress(int p);
    int    domain;
    int    stream;
    send_t entry;
    bit    found;

    domain = domain_of(p);
    in_valid[p] <= 1'b0;
    if (idle_junk) begin
      in_start[p] <= 1'($urandom());
      in_end[p]   <= 1'($urandom());
      in_empty[p] <= 4'($urandom());
      in_dest[p]  <= 2'($urandom());
      in_pass[p]  <= 2'($urandom());
      in_data[p]  <= {$urandom(), $urandom(), $urandom(), $urandom()};
    end

    // A cell that the model must not see, driven even in reset
    if (inject_valid[p]) begin
      inject_valid[p] = 0;
      in_valid[p] <= 1'b1;
      in_start[p] <= inject_cell[p].start;
      in_end[p]   <= inject_cell[p].last;
      in_empty[p] <= inject_cell[p].empty;
      in_dest[p]  <= inject_cell[p].dest;
      in_pass[p]  <= inject_cell[p].pass;
      in_data[p]  <= inject_cell[p].data;
      if (trace) $display("%0d in%0d %s (ignored)", cycle, p, cell_text(inject_cell[p]));
      return;
    end

    if (!reset_pin(domain)) return;
    if (egress_gap_pct[p] > 0 && int'($urandom_range(99, 0)) < egress_gap_pct[p]) return;

    // Streams in turn, or the oldest packet first when the pipe sends in order
    found = 0;
    for (int i = 0; i < 4 && !(found && !egress_in_order[p]); i++) begin
      int    next;
      bit    ready;
      send_t head;
      next = (egress_pointer[p] + i) % 4;
      if (egress_queue[p][next].size() == 0) continue;
      head = egress_queue[p][next][0];
      case (head.kind)
        CREDITED:   ready = next < 3 && egress_credit[p][next] > 0 &&
                            (egress_lag_max[next] == 0 || egress_usable[p][next].size() == 0 ||
                             egress_usable[p][next][0] <= cycle);
        UNCREDITED: ready = overflow_go[p];
        default:    ready = 1;
      endcase
      if (ready && (!found || head.item.data[111:88] < entry.item.data[111:88])) begin
        stream = next;
        entry  = head;
        found  = 1;
      end
    end
    if (!found) return;

    void'(egress_queue[p][stream].pop_front());
    egress_pointer[p] = (stream + 1) % 4;
    if (entry.kind == CREDITED) egress_credit[p][stream]--;
    if (entry.kind == CREDITED && egress_usable[p][stream].size() > 0) void'(egress_usable[p][stream].pop_front());
    if (entry.item.start && entry.item.data[127:124] == 4'hC) start_driven[int'(entry.item.data[111:88])] = cycle;
    if (entry.kind == UNCREDITED) overflow_go[p] = 0;
    sends[p]++;

    in_valid[p] <= 1'b1;
    in_start[p] <= entry.item.start;
    in_end[p]   <= entry.item.last;
    in_empty[p] <= entry.item.empty;
    in_dest[p]  <= entry.item.dest;
    in_pass[p]  <= entry.item.pass;
    in_data[p]  <= entry.item.data;
    captured_valid[p] = 1;
    captured[p]       = entry;
    if (trace) $display("%0d in%0d %s%s", cycle, p, cell_text(entry.item),
                        entry.kind == CREDITED ? "" : " (no credit)");
  endfunction

  function automatic void drive_ingress(int q);
    logic [2:0] pulse;
    pulse = '0;
    if (reset_pin(domain_of(q))) begin
      for (int c = 0; c < 3; c++) begin
        if (credit_due[q][c].size() == 0 || credit_due[q][c][0] > cycle) continue;
        if (ingress_stall[q][c]) begin
          if (ingress_release[q][c] == 0) continue;
          ingress_release[q][c]--;
        end else if (skip_pct[q] > 0 && int'($urandom_range(99, 0)) < skip_pct[q]) begin
          continue;
        end
        void'(credit_due[q][c].pop_front());
        ingress_count[q][c]++;
        pulse[c] = 1'b1;
      end
    end
    out_credit[q] <= pulse;
    if (trace && pulse != 0) $display("%0d out%0d credit %03b", cycle, q, pulse);
  endfunction

  always @(negedge clk_n) begin
    cycle++;

    // Domains entering reset lose their egress and ingress state
    for (int d = 0; d < 2; d++) begin
      if (!reset_pin(d)) begin
        for (int p = 0; p < 4; p++) begin
          if (domain_of(p) == d) begin
            for (int c = 0; c < 3; c++) begin
              egress_credit[p][c] = 0;
              credit_due[p][c]    = {};
              egress_usable[p][c] = {};
            end
            for (int s = 0; s < 4; s++) begin
              egress_queue[p][s] = {};
            end
          end
        end
        if (!flushed[d] && cycle >= fall_cycle[d] + 3) begin
          ref_model.core_reset(d);
          flushed[d] = 1;
        end
      end
    end

    // Cells driven last cycle were received at the edge just past
    for (int p = 0; p < 4; p++) begin
      if (captured_valid[p]) ref_model.intake(p, captured[p].item, captured[p].kind == CREDITED, cycle);
      if (captured_valid[p] && order_check && captured[p].item.data[127:124] == 4'hC) begin
        arrival_queue[p][packet_dest[int'(captured[p].item.data[111:88])]].push_back(captured[p].item.data);
      end
      captured_valid[p] = 0;
    end

    // Sample, then check
    for (int q = 0; q < 4; q++) begin
      check_output(q);
    end
    for (int p = 0; p < 4; p++) begin
      sample_credits(p);
    end
    for (int p = 0; p < 4; p++) begin
      check_caps(p);
    end

    if (window_start < 0 && port_cells[0] >= 64 && port_cells[1] >= 64 &&
        port_cells[2] >= 64 && port_cells[3] >= 64) begin
      window_start = cycle;
    end

    // Drive the next cycle
    for (int p = 0; p < 4; p++) begin
      generate_traffic(p);
      drive_egress(p);
      drive_ingress(p);
    end

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      $display("BENCH FAIL watchdog");
      $finish;
    end
    ->cycle_done;
  end

  // ====================================================================
  // APB master
  // ====================================================================

  logic        apb_seen_ready;
  logic        apb_seen_error;
  logic [31:0] apb_seen_data;

  always @(posedge clk_apb) begin
    apb_seen_ready <= apb_pready;
    apb_seen_error <= apb_pslverr;
    apb_seen_data  <= apb_prdata;
  end

  int apb_waits;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data,
                              output bit error);
    @(negedge clk_apb);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? data : $urandom();
    apb_pstrb   <= write ? strobe : 4'b0000;
    apb_pprot   <= 3'($urandom());
    @(negedge clk_apb);
    apb_penable <= 1'b1;
    apb_waits = 0;
    forever begin
      @(negedge clk_apb);
      if (apb_seen_ready === 1'b1) break;
      apb_waits++;
      if (apb_waits > 400) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    read_data = apb_seen_data;
    error     = apb_seen_error;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(0, address, '0, 4'b0000, data, error);
    if ((apb_waits < 1 || apb_waits > 16) && rst_apb_n) begin
      fail($sformatf("APB read of %03h took %0d wait states", address, apb_waits));
    end
    if (error !== !ref_model.mapped(address)) begin
      fail($sformatf("APB read of %03h: PSLVERR %0b, expected %0b", address, error,
                     !ref_model.mapped(address)));
    end
  endtask

  // Read and compare with the model
  task automatic apb_check(input logic [11:0] address, input string what = "");
    logic [31:0] data;
    logic [31:0] expected;
    expected = ref_model.read(address);
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("APB read of %03h%s returned %08h, expected %08h", address,
                     what == "" ? "" : {" (", what, ")"}, data, expected));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'b1111);
    logic [31:0] ignored;
    bit          error;
    bit          expected;
    expected = ref_model.write(address, data, strobe);
    apb_transfer(1, address, data, strobe, ignored, error);
    if ((apb_waits < 1 || apb_waits > 16) && rst_apb_n) begin
      fail($sformatf("APB write of %03h took %0d wait states", address, apb_waits));
    end
    if (error !== expected) begin
      fail($sformatf("APB write of %08h (strobes %04b) to %03h: PSLVERR %0b, expected %0b",
                     data, strobe, address, error, expected));
    end
  endtask

  task automatic apb_idle(int cycles);
    repeat (cycles) @(negedge clk_apb);
  endtask

  // Counters reach the register file within 32 clk_apb cycles
  task automatic check_counters();
    apb_idle(40);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        apb_check(12'(ADDR_COUNTERS + 16 * p + 4 * k),
                  $sformatf("%s count of pipe %0d",
                            k == ORPHAN ? "ORPHAN" : k == CUT ? "CUT" :
                            k == ILLEGAL ? "ILLEGAL" : "OVERFLOW", p));
      end
    end
  endtask

  // ====================================================================
  // Test steps
  // ====================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  function automatic bit egress_empty();
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        if (egress_queue[p][s].size() > 0) return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_drained(int limit, string what);
    int waited;
    waited = 0;
    while (!(egress_empty() && ref_model.waiting_cells() == 0)) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic did not drain within %0d cycles, %0d cells outstanding%s",
                       what, limit, ref_model.waiting_cells(), ref_model.leftovers()));
        return;
      end
    end
  endtask

  function automatic bit credits_home();
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 3; c++) begin
        if (egress_credit[p][c] != ref_model.credit_cap(p, c)) return 0;
        if (credit_due[p][c].size() > 0) return 0;
      end
    end
    return 1;
  endfunction

  // Every credit returns once everything has left
  task automatic wait_credits_home(int limit, string what);
    int waited;
    waited = 0;
    while (!credits_home()) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        for (int p = 0; p < 4; p++) begin
          for (int c = 0; c < 3; c++) begin
            if (egress_credit[p][c] != ref_model.credit_cap(p, c)) begin
              fail($sformatf("%s: in%0d holds %0d credits on channel %0d, expected %0d",
                             what, p, egress_credit[p][c], c, ref_model.credit_cap(p, c)));
            end
            if (credit_due[p][c].size() > 0) begin
              fail($sformatf("%s: out%0d still owes %0d credits on channel %0d",
                             what, p, credit_due[p][c].size(), c));
            end
          end
        end
        return;
      end
    end
  endtask

  task automatic settle(string what, int limit = 3000);
    wait_drained(limit, what);
    wait_credits_home(400, what);
  endtask

  function automatic void set_ingress(int delay_low, int delay_high, int skip);
    for (int q = 0; q < 4; q++) begin
      delay_min[q] = delay_low;
      delay_max[q] = delay_high;
      skip_pct[q]  = skip;
    end
  endfunction

  function automatic void stall_port(int q, int channel_mask);
    for (int c = 0; c < 3; c++) begin
      ingress_stall[q][c] = channel_mask[c];
    end
  endfunction

  function automatic void generator(int p, int mode, int destination, int channels,
                                    int min_length, int max_length, int dest_mask = 4'hF);
    gen_mode[p]      = mode;
    gen_dest[p]      = destination;
    gen_dest_mask[p] = dest_mask;
    gen_channels[p]  = channels;
    gen_min_len[p]   = min_length;
    gen_max_len[p]   = max_length;
  endfunction

  function automatic void generators_off();
    for (int p = 0; p < 4; p++) gen_mode[p] = 0;
  endfunction

  // Power-up: the register file first, configuration written while the
  // core domains are in reset, then the core domains
  task automatic power_up();
    apb_idle(3);
    @(negedge clk_apb);
    rst_apb_n <= 1'b1;
    apb_idle(6);
  endtask

  task automatic release_cores(int stagger = 0);
    apb_idle(3);
    @(cycle_done);
    core_reset_release(0);
    wait_cycles(stagger);
    core_reset_release(1);
    wait_credits_home(200, "credits after reset");
  endtask

  // Wait until no cell moves and no credit count changes for a while
  task automatic wait_still(int cycles, int limit, string what);
    longint last_total;
    longint total;
    int     still;
    int     waited;
    still      = 0;
    waited     = 0;
    last_total = -1;
    while (still < cycles) begin
      @(cycle_done);
      total = port_cells[0] + port_cells[1] + port_cells[2] + port_cells[3];
      for (int p = 0; p < 4; p++) total += sends[p] + 1000 * egress_credit[p][0] + 1000 * egress_credit[p][1] + 1000 * egress_credit[p][2];
      if (total == last_total) still++;
      else still = 0;
      last_total = total;
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: block never settled", what));
        return;
      end
    end
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  localparam int PERMUTATION [4] = '{2, 3, 0, 1};

  // Sustained contention-free traffic with a drained backlog
  task automatic test_workload();
    real figure;
    cycle_limit = 12000;
    set_ingress(0, 9, 0);
    power_up();
    release_cores();

    // Channel 2 backs up in the banks behind withheld credits
    for (int q = 0; q < 4; q++) stall_port(q, 3'b100);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 14; k++) begin
        queue_packet(p, PERMUTATION[p], 2, 9);
      end
    end
    wait_cycles(40);
    wait_still(30, 1000, "backlog");

    // Release while 5-cell packets arrive on channels 0 and 1
    for (int p = 0; p < 4; p++) generator(p, 1, PERMUTATION[p], 3'b011, 5, 5);
    for (int q = 0; q < 4; q++) stall_port(q, 3'b000);
    wait_cycles(400);

    // Mixed channels and lengths
    for (int p = 0; p < 4; p++) generator(p, 1, PERMUTATION[p], 3'b111, 4, 13);
    while (window_start < 0 || cycle < window_start + WINDOW + 20) begin
      @(cycle_done);
    end
    generators_off();
    settle("workload");

    figure = 544.0 * real'(window_cells) / (4.0 * WINDOW);
    $display("throughput window: cycles %0d to %0d, %0d cells", window_start + 1,
             window_start + WINDOW, window_cells);
    $display("FIGURE throughput_gbps %.2f", figure);
    if (window_cells < 4 * WINDOW) begin
      fail($sformatf("throughput %.2f Gb/s is below 544 Gb/s", figure));
    end
    check_counters();
  endtask

  // Uncontended cell latency and credit latency
  task automatic test_latency();
    int worst_credit;
    cycle_limit = 12000;
    set_ingress(0, 0, 0);
    power_up();
    release_cores();

    ref_model.latency_on = 1;
    for (int round = 0; round < 2; round++) begin
      // Lone packets of every length into an idle block
      for (int k = 0; k < 26; k++) begin
        for (int p = 0; p < 4; p++) begin
          queue_packet(p, round == 0 ? PERMUTATION[p] : p ^ 1, $urandom_range(2, 0), k % 13 + 1);
        end
        wait_cycles(32);
      end
      // Back-to-back packets of 1 to 13 cells on mixed channels
      for (int p = 0; p < 4; p++) begin
        generator(p, 1, round == 0 ? PERMUTATION[p] : p ^ 1, 3'b111, 1, 13);
      end
      wait_cycles(400);
      generators_off();
      settle("latency");
    end
    ref_model.latency_on = 0;

    // One credit into an empty counter with a cell waiting
    worst_credit = 0;
    for (int c = 0; c < 3; c++) begin
      longint start_count [4];
      for (int q = 0; q < 4; q++) begin
        stall_port(q, 1 << c);
        start_count[q] = channel_cells[q][c];
      end
      for (int p = 0; p < 4; p++) queue_packet(p, PERMUTATION[p], c, 24);
      wait_cycles(40);
      wait_still(30, 1000, "credit latency");
      for (int q = 0; q < 4; q++) begin
        if (channel_cells[q][c] - start_count[q] != 16) begin
          fail($sformatf("out%0d sent %0d cells on channel %0d before its counter ran out, expected 16",
                         q, channel_cells[q][c] - start_count[q], c));
        end
        ingress_release[q][c] = 1;
        credit_probe_cycle[q] = cycle;
        credit_probe_seen[q]  = -1;
      end
      wait_cycles(20);
      for (int q = 0; q < 4; q++) begin
        if (credit_probe_seen[q] < 0) begin
          fail($sformatf("out%0d sent nothing after a credit on channel %0d", q, c));
        end else if (credit_probe_seen[q] - (credit_probe_cycle[q] + 1) > worst_credit) begin
          worst_credit = credit_probe_seen[q] - (credit_probe_cycle[q] + 1);
        end
        credit_probe_cycle[q] = -1;
        stall_port(q, 0);
      end
      settle("credit latency");
    end

    $display("worst cell: %s, %0d cells over 8 cycles", ref_model.latency_cell, ref_model.latency_over);
    $display("FIGURE latency_cycles %0d", ref_model.latency_worst);
    $display("FIGURE credit_latency_cycles %0d", worst_credit);
    if (ref_model.latency_worst > 8) begin
      fail($sformatf("cell latency %0d cycles is above 8", ref_model.latency_worst));
    end
    if (worst_credit > 5) begin
      fail($sformatf("credit latency %0d cycles is above 5", worst_credit));
    end
  endtask

  // Several sources to one output, random lengths, channels and delays
  task automatic test_contention();
    int target;
    cycle_limit = 16000;
    idle_junk = 1;
    set_ingress(0, 9, seed == 1 ? 10 : 0);
    power_up();
    release_cores(seed == 1 ? 0 : 3);

    target = $urandom_range(3, 0);
    for (int p = 0; p < 4; p++) begin
      egress_gap_pct[p] = $urandom_range(30, 0);
      generator(p, 1, target, 3'b111, 1, 20);
    end
    for (int phase = 0; phase < 3; phase++) begin
      for (int k = 0; k < 10; k++) begin
        if (seed != 1) begin
          // Long credit stalls on random channels
          for (int q = 0; q < 4; q++) begin
            stall_port(q, $urandom_range(7, 0) & $urandom_range(7, 0));
          end
        end
        wait_cycles(120);
      end
      for (int q = 0; q < 4; q++) stall_port(q, 0);
      if (phase == 0) begin
        for (int p = 0; p < 4; p++) generator(p, 1, -1, 3'b111, 1, 20);
      end else begin
        target = $urandom_range(3, 0);
        for (int p = 0; p < 4; p++) generator(p, 1, p == target ? -1 : target, 3'b111, 1, 20, 4'hF);
      end
    end

    // Every input contends for every output on every channel
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 4; p++) generator(p, 1, q, 3'b111, 1, 8);
      wait_cycles(400);
    end
    generators_off();
    settle("contention", 6000);

    // Round robin under backlog
    for (int round = 0; round < 4; round++) rotation_round(round);
    check_counters();
  endtask

  // One port per channel: a packet from one source stalls on an empty
  // counter, every source queues packets behind it, then credits return
  task automatic rotation_round(int round);
    int target [3];
    for (int c = 0; c < 3; c++) begin
      target[c] = (round + c) % 4;
      stall_port(target[c], 1 << c);
      rotation_on[target[c]][c]   = 1;
      rotation_seen[target[c]][c] = 0;
      rotation_last[target[c]][c] = -1;
      for (int p = 0; p < 4; p++) rotation_left[p][target[c]][c] = 0;
      queue_packet((round + 2 * c + 1) % 4, target[c], c, 20);
      rotation_left[(round + 2 * c + 1) % 4][target[c]][c] = 1;
    end
    wait_cycles(40);
    wait_still(30, 1000, "round robin stall");

    for (int c = 0; c < 3; c++) begin
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 3; k++) begin
          queue_packet(p, target[c], c, pick(4, 8));
          rotation_left[p][target[c]][c]++;
        end
      end
    end
    wait_cycles(60);
    wait_still(30, 1000, "round robin backlog");

    for (int c = 0; c < 3; c++) stall_port(target[c], 0);
    settle("round robin");
    for (int c = 0; c < 3; c++) rotation_on[target[c]][c] = 0;
  endtask

  // Channel 2 and channel 1 drain past a channel 0 packet stalled for credits
  task automatic test_deadlock();
    longint start;
    cycle_limit = 8000;
    set_ingress(0, 3, 0);
    power_up();
    release_cores();

    stall_port(1, 3'b001);
    stall_port(0, 3'b001);
    queue_packet(0, 1, 0, 40);
    queue_packet(3, 0, 0, 40);
    queue_packet(2, 1, 0, 12);
    wait_cycles(30);
    wait_still(20, 800, "channel 0 stall");

    for (int k = 0; k < 10; k++) begin
      queue_packet(0, 1, 2, pick(3, 9));
      queue_packet(0, 1, 1, pick(3, 9));
      queue_packet(3, 0, 2, pick(3, 9));
      queue_packet(3, 0, 1, pick(3, 9));
      queue_packet(0, 3, 2, pick(1, 6));
      queue_packet(3, 2, 1, pick(1, 6));
    end
    start = cycle;
    while (!(ref_model.stream[0][1][1].size() == 0 && ref_model.stream[0][1][2].size() == 0 &&
             ref_model.stream[3][0][1].size() == 0 && ref_model.stream[3][0][2].size() == 0 &&
             ref_model.stream[0][3][2].size() == 0 && ref_model.stream[3][2][1].size() == 0)) begin
      @(cycle_done);
      if (cycle - start > 600) begin
        fail($sformatf("channels 1 and 2 did not drain past the stalled channel 0 packets%s",
                       ref_model.leftovers()));
        break;
      end
    end
    if (ref_model.delivering[1][0] == null || ref_model.delivering[0][0] == null) begin
      fail("the channel 0 packets were expected to stay open while their credits were withheld");
    end

    stall_port(1, 0);
    stall_port(0, 0);
    settle("deadlock");
    check_counters();
  endtask

  // One-cell packets against the descriptor memory
  task automatic test_one_cell();
    longint first;
    cycle_limit = 12000;
    set_ingress(0, 4, 0);
    power_up();
    release_cores();

    // Descriptor writes every cycle while another channel drains the banks
    stall_port(1, 3'b010);
    for (int k = 0; k < 20; k++) queue_packet(0, 1, 1, 4);
    wait_cycles(30);
    wait_still(20, 800, "4-cell backlog");
    for (int k = 0; k < 200; k++) queue_packet(0, 1, 0, 1);
    for (int k = 0; k < 100; k++) queue_packet(2, 3, 2, 1);
    stall_port(1, 0);
    settle("one-cell stream");

    // Outputs stalled with 12, 12 and 8 one-cell packets waiting
    stall_port(2, 3'b111);
    for (int k = 0; k < 28; k++) queue_packet(0, 2, 0, 1);
    for (int k = 0; k < 28; k++) queue_packet(0, 2, 1, 1);
    for (int k = 0; k < 24; k++) queue_packet(0, 2, 2, 1);
    wait_cycles(60);
    wait_still(30, 800, "12, 12 and 8 waiting");
    // Entries of packets already in the prefetch are free again, so the
    // egress may hold up to DESCRIPTOR_SLACK more than the shares left
    if (egress_credit[0][0] < 12 || egress_credit[0][0] > 12 + DESCRIPTOR_SLACK ||
        egress_credit[0][1] < 12 || egress_credit[0][1] > 12 + DESCRIPTOR_SLACK ||
        egress_credit[0][2] < 8  || egress_credit[0][2] > 8 + DESCRIPTOR_SLACK) begin
      fail($sformatf("in0 holds %0d, %0d and %0d credits with 12, 12 and 8 packets waiting, expected 12, 12 and 8 plus at most %0d",
                     egress_credit[0][0], egress_credit[0][1], egress_credit[0][2], DESCRIPTOR_SLACK));
    end

    // Outputs resume while 32 one-cell packets arrive in 32 cycles
    stall_port(2, 3'b000);
    for (int k = 0; k < 12; k++) begin
      queue_packet(0, 2, 0, 1);
      queue_packet(0, 2, 1, 1);
      if (k < 8) queue_packet(0, 2, 2, 1);
    end
    first = sends[0];
    wait_cycles(32);
    if (sends[0] - first != 32) begin
      fail($sformatf("in0 sent %0d of the 32 one-cell packets in 32 cycles", sends[0] - first));
    end
    settle("descriptor split");

    // All pipes, one-cell packets to random ports
    for (int p = 0; p < 4; p++) generator(p, 1, -1, 3'b111, 1, 1);
    for (int q = 0; q < 4; q++) stall_port(q, 3'b001 << q % 3);
    wait_cycles(300);
    for (int q = 0; q < 4; q++) stall_port(q, 0);
    wait_cycles(300);
    generators_off();
    settle("one-cell mix");
    check_counters();
  endtask

  // Packets of 1,024 and 1,030 cells
  task automatic test_max_length();
    cell_t item;
    cycle_limit = 8000;
    set_ingress(0, 9, 0);
    power_up();
    release_cores();

    queue_packet(1, 3, 0, 1024);
    queue_packet(1, 3, 0, 3);
    queue_packet(2, 0, 1, 1030);
    queue_packet(2, 0, 1, 3);
    // The 1,024th cell goes out as the end cell, so send it with no empty bytes
    item = egress_queue[2][1][1023].item;
    item.empty = 0;
    egress_queue[2][1][1023].item = item;
    queue_packet(0, 2, 2, 700);
    queue_packet(3, 1, 2, 9);
    settle("maximum length", 4000);
    check_counters();
  endtask

  // Register file
  task automatic test_apb();
    logic [31:0] data;
    logic [11:0] address;
    int          delivered;
    int          length;
    int          occupancy;
    int          backlog_sent  [4][3];
    int          backlog_start [4][3];
    cycle_limit = 60000;
    set_ingress(0, 6, 0);
    power_up();
    release_cores();

    // Reset values
    apb_idle(40);
    apb_check(ADDR_ID, "ID");
    for (int c = 0; c < 3; c++) begin
      apb_check(12'(ADDR_REGION + 4 * c), "REGION_SIZE");
      apb_check(12'(ADDR_DESC + 4 * c), "DESC_ENTRIES");
      apb_check(12'(ADDR_LIMIT + 4 * c), "CREDIT_LIMIT");
    end
    apb_check(ADDR_IRQ_STATUS, "IRQ_STATUS");
    apb_check(ADDR_IRQ_ENABLE, "IRQ_ENABLE");
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) apb_check(12'(ADDR_COUNTERS + 16 * p + 4 * k), "counter");
    end
    for (int q = 0; q < 12; q++) begin
      for (int k = 0; k < 3; k++) apb_check(12'(ADDR_PROBES + 16 * q + 4 * k), "probe");
    end

    // Unmapped addresses
    for (int i = 0; i < 14; i++) begin
      address = i == 0 ? 12'h004 : i == 1 ? 12'h00C : i == 2 ? 12'h01C : i == 3 ? 12'h02C :
                i == 4 ? 12'h03C : i == 5 ? 12'h048 : i == 6 ? 12'h07C : i == 7 ? 12'h0C0 :
                i == 8 ? 12'h0FC : i == 9 ? 12'h10C : i == 10 ? 12'h1BC : i == 11 ? 12'h1C0 :
                i == 12 ? 12'h400 : 12'hFFC;
      apb_check(address, "unmapped");
      apb_write(address, 32'hFFFF_FFFF);
      apb_check(address, "unmapped after write");
    end

    // Read-only registers
    apb_write(ADDR_ID, 32'h0);
    apb_check(ADDR_ID, "ID after write");
    apb_write(12'(ADDR_COUNTERS + 16 * 2 + 4), 32'h1234);
    apb_check(12'(ADDR_COUNTERS + 16 * 2 + 4), "CUT_COUNT after write");
    apb_write(12'(ADDR_PROBES + 16 * 5 + 8), 32'h8000_0010);
    apb_check(12'(ADDR_PROBES + 16 * 5 + 8), "PROBE_SAMPLE after write");

    // Configuration, legal and illegal, with strobes
    apb_write(12'h010, 32'd100);
    apb_check(12'h010, "REGION_SIZE0");
    apb_write(12'h010, 32'd101);
    apb_write(12'h010, 32'd14);
    apb_write(12'h014, 32'd300);
    apb_write(12'h014, 32'd284);
    apb_check(12'h014, "REGION_SIZE1 at the sum limit");
    apb_write(12'h018, 32'd130);
    apb_write(12'h010, 32'hFFFF_FF50, 4'b0001);
    apb_check(12'h010, "REGION_SIZE0 low byte");
    apb_write(12'h010, 32'h0001_0000, 4'b0100);
    apb_write(12'h012, 32'h0000_0000, 4'b0010);
    apb_check(12'h010, "REGION_SIZE0 after byte 1 strobe");
    apb_write(12'h014, 32'd192);
    apb_write(12'h010, 32'd192);
    apb_write(12'h018, 32'd128);
    apb_write(12'h020, 32'd40);
    apb_write(12'h024, 32'd10);
    apb_write(12'h020, 32'd40);
    apb_write(12'h028, 32'd1);
    apb_write(12'h028, 32'd15);
    apb_check(12'h028, "DESC_ENTRIES2");
    apb_write(12'h020, 32'd39);
    apb_write(12'h021, 32'h0000_0100, 4'b0010);
    apb_write(12'h020, 32'd24);
    apb_write(12'h024, 32'd24);
    apb_write(12'h028, 32'd16);
    apb_write(12'h030, 32'd0);
    apb_write(12'h030, 32'd17);
    apb_write(12'h030, 32'd1);
    apb_write(12'h034, 32'h0000_0C10, 4'b0001);
    apb_write(12'h038, 32'h0000_0020, 4'b1110);
    for (int k = 0; k < 9; k++) apb_check(12'(12'h010 + 16 * (k / 3) + 4 * (k % 3)), "configuration");
    apb_write(12'h030, 32'd16);
    apb_write(12'h034, 32'd16);
    apb_write(12'h038, 32'd16);

    // Other read-write registers
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0A5A);
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0F00, 4'b0010);
    apb_check(ADDR_IRQ_ENABLE, "IRQ_ENABLE");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_write(12'(ADDR_PROBES + 16 * 7 + 4), 32'h0000_03FF);
    apb_write(12'(ADDR_PROBES + 16 * 7 + 4), 32'h0000_0012, 4'b0001);
    apb_check(12'(ADDR_PROBES + 16 * 7 + 4), "PROBE_THRESHOLD");
    apb_write(12'(ADDR_PROBES + 16 * 7), 32'h1234_0006);
    apb_write(12'(ADDR_PROBES + 16 * 7), 32'h0000_0000, 4'b1000);
    apb_check(12'(ADDR_PROBES + 16 * 7), "PROBE_CONTROL");
    apb_write(12'(ADDR_PROBES + 16 * 7), 32'h0);
    apb_write(12'(ADDR_PROBES + 16 * 7 + 4), 32'h0);
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    apb_check(ADDR_IRQ_STATUS, "IRQ_STATUS");

    // Occupancy: 44 cells of channel 0 wait in pipe 0 behind out1
    stall_port(1, 3'b001);
    for (int k = 0; k < 6; k++) queue_packet(0, 1, 0, 10);
    wait_cycles(40);
    wait_still(30, 800, "occupancy");
    apb_check(12'(ADDR_PROBES + 8), "PROBE_SAMPLE before the first sample");
    probe_step(0, COMPARE_EQUAL, 44, 44, 1, 3);
    probe_step(0, COMPARE_EQUAL, 43, 44, 0, 0);
    probe_step(0, COMPARE_ABOVE, 43, 44, 1, 2);
    probe_step(0, COMPARE_ABOVE, 44, 44, 0, 5);
    probe_step(0, COMPARE_BELOW, 45, 44, 1, 1);
    probe_step(0, COMPARE_BELOW, 44, 44, 0, 1);
    probe_step(0, COMPARE_NEVER, 44, 44, 0, 1);
    probe_step(4, COMPARE_EQUAL, 0, 0, 1, 1);
    probe_step(4, COMPARE_ABOVE, 0, 0, 0, 1);
    probe_step(11, COMPARE_BELOW, 1, 0, 1, 7);
    for (int q = 1; q < 11; q++) begin
      if (q != 4) probe_step(q, COMPARE_EQUAL, 0, 0, 1, 1 + q % 4);
    end

    // Two probes, one of them masked
    apb_write(ADDR_IRQ_STATUS, 32'hFFF);
    apb_write(12'(ADDR_PROBES + 4), 32'd40);
    apb_write(12'(ADDR_PROBES + 16 * 3 + 4), 32'd0);
    apb_write(ADDR_IRQ_ENABLE, 32'h008);
    apb_write(ADDR_PROBES, 32'h0004_0001);
    apb_write(12'(ADDR_PROBES + 16 * 3), 32'h0001_0001);
    apb_idle(60);
    if (apb_irq !== 1'b0) fail("apb_irq high with only a masked probe matching");
    ref_model.irq_status = 32'h001;
    apb_check(ADDR_IRQ_STATUS, "IRQ_STATUS with probe 0 matching");
    apb_write(ADDR_IRQ_ENABLE, 32'h009);
    apb_idle(2);
    if (apb_irq !== 1'b1) fail("apb_irq low with an enabled probe matching");

    // Clear one source, then raise the other
    apb_write(ADDR_PROBES, 32'h0004_0000);
    apb_write(ADDR_IRQ_STATUS, 32'h001);
    apb_idle(2);
    if (apb_irq !== 1'b0) fail("apb_irq stayed high after its status bit cleared");
    apb_check(ADDR_IRQ_STATUS, "IRQ_STATUS after clearing bit 0");
    apb_write(12'(ADDR_PROBES + 16 * 3 + 4), 32'd1);
    apb_write(12'(ADDR_PROBES + 16 * 3), 32'h0001_0005);
    apb_idle(60);
    ref_model.irq_status = 32'h008;
    apb_check(ADDR_IRQ_STATUS, "IRQ_STATUS with probe 3 matching");
    if (apb_irq !== 1'b1) fail("apb_irq low with probe 3 matching and enabled");
    apb_write(12'(ADDR_PROBES + 16 * 3), 32'h0);
    apb_write(ADDR_IRQ_STATUS, 32'h008);
    apb_idle(2);
    apb_check(ADDR_IRQ_STATUS, "IRQ_STATUS after clearing bit 3");
    if (apb_irq !== 1'b0) fail("apb_irq high with no status bit set");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    stall_port(1, 0);
    settle("occupancy");

    // A configuration change takes effect at the next core reset
    apb_write(12'h030, 32'd4);
    apb_write(12'h014, 32'd16);
    apb_write(12'h028, 32'd10);
    apb_idle(4);
    for (int p = 0; p < 4; p++) begin
      if (egress_credit[p][1] != 24 || egress_credit[p][2] != 16) begin
        fail($sformatf("in%0d credits changed before a core reset: %0d and %0d", p,
                       egress_credit[p][1], egress_credit[p][2]));
      end
    end
    stall_port(3, 3'b001);
    delivered = channel_cells[3][0];
    queue_packet(1, 3, 0, 30);
    wait_cycles(60);
    if (channel_cells[3][0] - delivered != 16) begin
      fail($sformatf("out3 sent %0d cells on channel 0 before the reset, expected its old limit of 16",
                     channel_cells[3][0] - delivered));
    end
    stall_port(3, 0);
    settle("old configuration");
    @(cycle_done);
    core_reset_assert(0);
    core_reset_assert(1);
    wait_cycles(20);
    core_reset_release(0);
    core_reset_release(1);
    wait_credits_home(200, "new configuration");
    for (int p = 0; p < 4; p++) begin
      if (egress_credit[p][0] != 24 || egress_credit[p][1] != 16 || egress_credit[p][2] != 10) begin
        fail($sformatf("in%0d credits after the reset: %0d, %0d and %0d, expected 24, 16 and 10",
                       p, egress_credit[p][0], egress_credit[p][1], egress_credit[p][2]));
      end
    end
    for (int q = 0; q < 4; q++) stall_port(q, 3'b001);
    for (int p = 0; p < 4; p++) queue_packet(p, PERMUTATION[p], 0, 10);
    wait_cycles(80);
    for (int q = 0; q < 4; q++) begin
      delivered = ref_model.delivering[q][0] == null ? 0 : ref_model.delivering[q][0].sent;
      if (delivered != 4) begin
        fail($sformatf("out%0d sent %0d cells on channel 0 with a credit limit of 4", q, delivered));
      end
      stall_port(q, 0);
    end
    for (int p = 0; p < 4; p++) generator(p, 1, -1, 3'b111, 1, 12);
    wait_cycles(600);
    generators_off();
    settle("credit limit 4");
    check_counters();

    // Odd descriptor share of channel 1 on both core domains
    apb_write(12'h024, 32'd13);
    apb_idle(4);
    @(cycle_done);
    core_reset_assert(0);
    core_reset_assert(1);
    wait_cycles(20);
    core_reset_release(0);
    core_reset_release(1);
    wait_credits_home(200, "odd descriptor share");
    for (int p = 0; p < 4; p++) begin
      if (egress_credit[p][0] != 24 || egress_credit[p][1] != 13 || egress_credit[p][2] != 10) begin
        fail($sformatf("in%0d credits with a share of 13: %0d, %0d and %0d, expected 24, 13 and 10",
                       p, egress_credit[p][0], egress_credit[p][1], egress_credit[p][2]));
      end
    end
    for (int p = 0; p < 4; p++) generator(p, 1, -1, 3'b010, 1, 6);
    wait_cycles(300);
    generators_off();
    settle("share of 13");

    // Backlog on every pipe and channel, read by every probe
    for (int q = 0; q < 4; q++) stall_port(q, 3'b111);
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 3; c++) begin
        backlog_sent[p][c]  = 0;
        backlog_start[p][c] = channel_cells[PERMUTATION[p]][c];
        for (int k = pick(1, 4); k > 0; k--) begin
          length = pick(1, 12);
          queue_packet(p, PERMUTATION[p], c, length);
          backlog_sent[p][c] += length;
        end
      end
    end
    wait_cycles(60);
    wait_still(30, 1500, "backlog");
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 3; c++) begin
        occupancy = backlog_sent[p][c] - egress_queue[p][c].size() -
                    (channel_cells[PERMUTATION[p]][c] - backlog_start[p][c]);
        probe_step(3 * p + c, COMPARE_EQUAL, occupancy, occupancy, 1, 1 + c);
      end
    end
    for (int q = 0; q < 4; q++) stall_port(q, 0);
    settle("backlog");
    check_counters();
  endtask

  task automatic probe_step(int probe, int compare, int threshold, int occupancy, bit match,
                            int interval);
    logic [11:0] base;
    logic [31:0] data;
    base = 12'(ADDR_PROBES + 16 * probe);
    apb_write(base, 32'h0);
    apb_write(ADDR_IRQ_STATUS, 32'hFFF);
    apb_write(base + 12'h4, threshold);
    apb_write(base, {16'(interval), 13'h0, 2'(compare), 1'b1});
    apb_idle(40);
    apb_read(base + 12'h8, data);
    if (data !== {1'b1, 21'h0, 10'(occupancy)}) begin
      fail($sformatf("probe %0d sampled %08h, expected %08h", probe, data,
                     {1'b1, 21'h0, 10'(occupancy)}));
    end
    apb_write(base, 32'h0);
    apb_idle(8);
    apb_read(base + 12'h8, data);
    if (data !== {1'b1, 21'h0, 10'(occupancy)}) begin
      fail($sformatf("probe %0d lost its sample when disabled: %08h", probe, data));
    end
    ref_model.irq_status = match ? 1 << probe : 0;
    apb_check(ADDR_IRQ_STATUS, $sformatf("probe %0d compare %0d threshold %0d", probe, compare,
                                         threshold));
  endtask

  // Every probe samples an empty queue once the block has drained. A
  // slot that a pop fails to free, or frees twice, shows only here,
  // because the descriptor shares keep the credits well below the region
  // sizes.
  task automatic check_probes_empty(string what);
    logic [31:0] data;
    for (int q = 0; q < 12; q++) begin
      apb_write(12'(ADDR_PROBES + 16 * q), {16'd1, 13'h0, 2'(COMPARE_NEVER), 1'b1});
    end
    apb_idle(40);
    for (int q = 0; q < 12; q++) begin
      apb_read(12'(ADDR_PROBES + 16 * q + 8), data);
      if (data !== {1'b1, 31'h0}) begin
        fail($sformatf("%s: probe %0d (pipe %0d, channel %0d) sampled %08h with the block drained",
                       what, q, q / 3, q % 3, data));
      end
      apb_write(12'(ADDR_PROBES + 16 * q), 32'h0);
    end
  endtask

  // Section 9 cases
  task automatic test_errors();
    cell_t item;
    int    held;
    cycle_limit = 20000;
    idle_junk = 1;
    set_ingress(0, 9, 0);
    power_up();
    release_cores();

    // Orphans
    item      = '0;
    item.pass = 2'd1;
    item.dest = 2'd2;
    item.data = cell_data(1, 1, 0, 7);
    queue_cell(1, item);
    item.pass = 2'd0;
    item.last = 1'b1;
    item.data = cell_data(1, 0, 0, 9);
    queue_cell(1, item);
    queue_packet(1, 2, 1, 5);

    // Start inside an open packet
    queue_packet(2, 3, 0, 4);
    void'(egress_queue[2][0].pop_back());
    queue_packet(2, 1, 0, 4);
    queue_packet(2, 0, 2, 6);
    void'(egress_queue[2][2].pop_back());
    queue_packet(2, 0, 2, 1);

    // Pass 3
    queue_packet(3, 1, 3, 4, FREE);
    queue_packet(3, 0, 1, 3);
    queue_packet(3, 2, 3, 1, FREE);
    queue_packet(3, 0, 1, 2);
    settle("orphans, cuts and pass 3");

    // Orphans, cuts and pass 3 on every pipe
    for (int p = 0; p < 4; p++) begin
      item      = '0;
      item.pass = 2'((p + 1) % 3);
      item.dest = 2'((p + 1) % 4);
      for (int k = 0; k < (p == 2 ? 130 : 3); k++) begin
        item.last = k[0];
        item.data = cell_data(p, (p + 1) % 3, 0, k);
        queue_cell(p, item);
      end
      queue_packet(p, (p + 2) % 4, p % 3, 3);
      void'(egress_queue[p][p % 3].pop_back());
      queue_packet(p, (p + 3) % 4, p % 3, 2);
      queue_packet(p, (p + 1) % 4, 3, 2, FREE);
      queue_packet(p, p, (p + 2) % 3, 2);
    end
    settle("errors on every pipe");
    check_counters();

    // Overflow of the descriptor share with one-cell packets
    stall_port(0, 3'b100);
    for (int k = 0; k < 40; k++) queue_packet(0, 0, 2, 1);
    wait_cycles(60);
    wait_still(30, 1000, "descriptor overflow");
    if (egress_credit[0][2] != 0) begin
      fail($sformatf("in0 holds %0d credits on channel 2 with its share full", egress_credit[0][2]));
    end
    held = egress_queue[0][2].size();
    queue_packet(0, 0, 2, 1, UNCREDITED);
    begin
      send_t overflow_cell;
      overflow_cell = egress_queue[0][2][egress_queue[0][2].size() - 1];
      void'(egress_queue[0][2].pop_back());
      egress_queue[0][2].push_front(overflow_cell);
    end
    overflow_go[0] = 1;
    wait_cycles(30);
    stall_port(0, 0);
    settle("descriptor overflow");

    // Full descriptor share on every pipe and channel
    for (int q = 0; q < 4; q++) stall_port(q, 3'b111);
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 3; c++) begin
        queue_packet(p, PERMUTATION[p], c, 20);
        for (int k = 0; k < 30; k++) queue_packet(p, PERMUTATION[p], c, 1 + (3 * k + p + c) % 4);
      end
    end
    wait_cycles(100);
    wait_still(30, 1500, "every share full");
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 3; c++) begin
        send_t overflow_cell;
        if (egress_credit[p][c] != 0) begin
          fail($sformatf("in%0d holds %0d credits on channel %0d with its share full", p,
                         egress_credit[p][c], c));
        end
        queue_packet(p, PERMUTATION[p], c, 1, UNCREDITED);
        overflow_cell = egress_queue[p][c][egress_queue[p][c].size() - 1];
        void'(egress_queue[p][c].pop_back());
        egress_queue[p][c].push_front(overflow_cell);
      end
    end
    for (int k = 0; k < 3; k++) begin
      for (int p = 0; p < 4; p++) overflow_go[p] = 1;
      wait_cycles(8);
    end
    for (int q = 0; q < 4; q++) stall_port(q, 0);
    settle("every share full");
    check_counters();

    // Overflow of the slot region inside a long packet
    stall_port(2, 3'b001);
    queue_packet(1, 2, 0, 400);
    wait_cycles(100);
    wait_still(30, 1500, "slot overflow");
    if (egress_credit[1][0] != 0) begin
      fail($sformatf("in1 holds %0d credits on channel 0 with its region full", egress_credit[1][0]));
    end
    begin
      send_t overflow_cell;
      overflow_cell      = egress_queue[1][0][0];
      overflow_cell.kind = UNCREDITED;
      overflow_cell.item.data[15:0] = 16'hEEEE;
      egress_queue[1][0].push_front(overflow_cell);
    end
    overflow_go[1] = 1;
    wait_cycles(30);
    stall_port(2, 0);
    settle("slot overflow");

    // A start cell without room still cuts the open packet, whose later
    // cells then arrive as orphans
    stall_port(2, 3'b001);
    queue_packet(1, 2, 0, 260);
    wait_cycles(100);
    wait_still(30, 1500, "start cell overflow");
    if (egress_credit[1][0] != 0) begin
      fail($sformatf("in1 holds %0d credits on channel 0 with its region full", egress_credit[1][0]));
    end
    begin
      send_t overflow_cell;
      overflow_cell            = egress_queue[1][0][0];
      overflow_cell.kind       = UNCREDITED;
      overflow_cell.item.start = 1'b1;
      overflow_cell.item.dest  = 2'd3;
      overflow_cell.item.data[15:0] = 16'hEEEF;
      egress_queue[1][0].push_front(overflow_cell);
    end
    overflow_go[1] = 1;
    wait_cycles(30);
    stall_port(2, 0);
    settle("start cell overflow");
    check_counters();

    // Cuts behind a stalled packet
    for (int q = 0; q < 4; q++) stall_port(q, 3'b111);
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 3; c++) begin
        queue_packet(p, PERMUTATION[p], c, 40);
        queue_packet(p, PERMUTATION[p], c, 4);
        void'(egress_queue[p][c].pop_back());
        queue_packet(p, PERMUTATION[p], c, 1);
        queue_packet(p, PERMUTATION[p], c, 4);
        void'(egress_queue[p][c].pop_back());
        queue_packet(p, PERMUTATION[p], c, 4);
        void'(egress_queue[p][c].pop_back());
        queue_packet(p, PERMUTATION[p], c, 1);
        queue_packet(p, PERMUTATION[p], c, 5);
      end
    end
    wait_cycles(60);
    wait_still(30, 1500, "cuts behind a stalled packet");
    for (int q = 0; q < 4; q++) stall_port(q, 0);
    settle("cuts behind a stalled packet");
    check_counters();
    check_probes_empty("cuts behind a stalled packet");

    // Cuts on an idle channel while one-cell packets bypass on another.
    // The closing cell of each cut lands from the refill while a cell of
    // the other channel goes straight into its prefetch.
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 3; c++) begin
        queue_packet(p, PERMUTATION[p], c, 3);
        void'(egress_queue[p][c].pop_back());
        queue_packet(p, PERMUTATION[p], c, 1);
        for (int k = 0; k < 10; k++) queue_packet(p, p, (c + 2) % 3, 1);
        settle("cuts beside bypassing cells");
      end
    end
    check_counters();
    check_probes_empty("cuts beside bypassing cells");
  endtask

  // Wait until a packet from one port is partly delivered on another
  task automatic wait_open(int source, int port, int channel, int cells, int limit);
    int waited;
    waited = 0;
    while (!(ref_model.delivering[port][channel] != null &&
             ref_model.delivering[port][channel].source == source &&
             ref_model.delivering[port][channel].sent >= cells)) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no packet from in%0d was open on out%0d channel %0d", source, port, channel));
        return;
      end
    end
  endtask

  // One core domain reset in mid-traffic
  task automatic reset_core_step(int domain);
    int near;
    int far;
    int near_other;
    int far_other;
    int count_before;
    near       = domain == 0 ? 0 : 2;
    near_other = near + 1;
    far        = domain == 0 ? 2 : 0;
    far_other  = far + 1;

    // A packet leaving the domain, one entering it, background traffic
    queue_packet(near, far, 1, 80);
    queue_packet(far, near, 0, 80);
    queue_packet(far, near, 0, 7);
    queue_packet(far_other, near, 2, 5);
    queue_packet(far, near, 0, 30);
    generator(near_other, 1, near_other, 3'b111, 1, 10);
    generator(far_other, 1, far_other, 3'b111, 1, 10);
    wait_open(near, far, 1, 12, 400);
    wait_open(far, near, 0, 12, 400);

    @(cycle_done);
    core_reset_assert(domain);
    stall_port(near, 3'b001);
    wait_cycles(23);

    // Release, with a cell at the first edge after it, which the intake
    // must ignore because its domain is still in reset
    inject_cell[near]       = '0;
    inject_cell[near].start = 1'b1;
    inject_cell[near].last  = 1'b1;
    inject_cell[near].dest  = 2'(far);
    inject_cell[near].data  = {32'hDEAD_0000, 96'h0};
    inject_valid[near]      = 1;
    @(cycle_done);
    core_reset_release(domain);
    count_before = channel_cells[near][0];
    generator(near_other, 1, far, 3'b111, 1, 10);
    queue_packet(near, far, 0, 6);
    queue_packet(near, near_other, 2, 3);
    wait_cycles(60);
    if (egress_credit[near][1] == 0 && egress_queue[near][0].size() > 0) begin
      fail($sformatf("in%0d has no credit 60 cycles after its reset", near));
    end

    // The delivery port reloaded its counter: exactly 16 cells go out
    wait_cycles(100);
    if (channel_cells[near][0] - count_before != 16) begin
      fail($sformatf("out%0d sent %0d cells on channel 0 after its reset, expected its limit of 16",
                     near, channel_cells[near][0] - count_before));
    end
    stall_port(near, 0);
    wait_cycles(200);
    generators_off();
    settle("core reset", 3000);
  endtask

  // Long packets cut by a reset of their delivery ports are discarded at
  // their sources, while other sources send to the same ports and channels
  task automatic discard_step(int domain);
    int near;
    int far;
    near = domain == 0 ? 0 : 2;
    far  = domain == 0 ? 2 : 0;
    for (int q = near; q < near + 2; q++) stall_port(q, 3'b111);
    for (int p = far; p < far + 2; p++) begin
      for (int c = 0; c < 3; c++) queue_packet(p, near + (p + c) % 2, c, 110);
    end
    wait_cycles(60);
    wait_still(30, 1500, "packets stalled before the reset");

    @(cycle_done);
    core_reset_assert(domain);
    wait_cycles(20);
    core_reset_release(domain);
    for (int q = near; q < near + 2; q++) stall_port(q, 0);
    for (int p = far; p < far + 2; p++) begin
      for (int c = 0; c < 3; c++) queue_packet(p ^ 1, near + (p + c) % 2, c, 6);
    end
    settle("discard at the sources", 3000);
  endtask

  task automatic test_reset_core();
    cycle_limit = 16000;
    set_ingress(0, 9, 0);
    power_up();
    release_cores();
    reset_core_step(0);
    reset_core_step(1);
    discard_step(0);
    discard_step(1);
    check_counters();
  endtask

  // Register file reset during traffic and accesses
  task automatic test_reset_apb();
    logic [31:0] data;
    bit          error;
    cycle_limit = 30000;
    set_ingress(0, 9, 0);
    power_up();
    apb_write(12'h038, 32'd8);
    apb_write(12'h020, 32'd12);
    release_cores();

    // A count that must survive
    begin
      cell_t item;
      item      = '0;
      item.pass = 2'd1;
      item.data = cell_data(1, 1, 0, 1);
      queue_cell(1, item);
    end
    for (int p = 0; p < 4; p++) begin
      egress_gap_pct[p] = 10;
      generator(p, 1, -1, 3'b111, 1, 16);
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0FFF);
    apb_write(12'(ADDR_PROBES + 16 * 2 + 4), 32'd1000);
    apb_write(12'(ADDR_PROBES + 16 * 2), 32'h0002_0005);
    apb_idle(30);
    if (apb_irq !== 1'b1) fail("apb_irq low with a below-threshold probe enabled");

    // An access that waits out the reset
    @(negedge clk_apb);
    rst_apb_n <= 1'b0;
    apb_idle(3);
    ref_model.reset_registers();
    fork
      begin
        apb_transfer(0, ADDR_IRQ_ENABLE, '0, 4'b0000, data, error);
      end
      begin
        apb_idle(5);
        if (apb_pready !== 1'b0) fail("apb_pready high while the register file is in reset");
        rst_apb_n <= 1'b1;
      end
    join
    if (apb_waits < 4) begin
      fail($sformatf("an APB access in reset completed after %0d wait states", apb_waits));
    end
    if (error !== 1'b0 || data !== 32'h0) begin
      fail($sformatf("the access in reset returned %08h with PSLVERR %0b, expected 0 and 0", data, error));
    end
    if (apb_irq !== 1'b0) fail("apb_irq high after the register file reset");

    // An access in the first cycle after the pin rises
    apb_idle(2);
    rst_apb_n <= 1'b0;
    apb_idle(4);
    fork
      begin
        @(negedge clk_apb);
        rst_apb_n <= 1'b1;
      end
      begin
        apb_transfer(0, ADDR_ID, '0, 4'b0000, data, error);
      end
    join
    if (apb_waits < 2) begin
      fail($sformatf("the first APB access after reset took %0d wait states", apb_waits));
    end
    if (error !== 1'b0 || data !== ID_VALUE) begin
      fail($sformatf("the first APB access after reset returned %08h, PSLVERR %0b", data, error));
    end

    // Defaults back, probes stopped, counters kept
    for (int c = 0; c < 3; c++) begin
      apb_check(12'(ADDR_REGION + 4 * c), "REGION_SIZE after reset");
      apb_check(12'(ADDR_DESC + 4 * c), "DESC_ENTRIES after reset");
      apb_check(12'(ADDR_LIMIT + 4 * c), "CREDIT_LIMIT after reset");
    end
    apb_check(ADDR_IRQ_STATUS, "IRQ_STATUS after reset");
    apb_check(12'(ADDR_PROBES + 16 * 2), "PROBE_CONTROL after reset");
    apb_check(12'(ADDR_PROBES + 16 * 2 + 8), "PROBE_SAMPLE after reset");
    apb_idle(40);
    apb_check(12'(ADDR_COUNTERS + 16 * 1), "ORPHAN count kept over the register file reset");
    apb_check(12'(ADDR_PROBES + 16 * 2 + 8), "PROBE_SAMPLE with the probe stopped");

    // The core domains keep the configuration they run
    wait_cycles(200);
    generators_off();
    settle("register file reset");
    for (int p = 0; p < 4; p++) begin
      if (egress_credit[p][0] != 12 || egress_credit[p][2] != 16) begin
        fail($sformatf("in%0d holds %0d and %0d credits, expected the running 12 and 16", p,
                       egress_credit[p][0], egress_credit[p][2]));
      end
    end

    // North takes the defaults at its next reset, south keeps its own
    @(cycle_done);
    core_reset_assert(0);
    wait_cycles(20);
    core_reset_release(0);
    wait_credits_home(200, "north defaults");
    for (int p = 0; p < 4; p++) begin
      generator(p, 1, -1, 3'b111, 1, 16);
    end
    for (int q = 0; q < 4; q++) stall_port(q, 3'b100);
    wait_cycles(300);
    for (int q = 0; q < 4; q++) stall_port(q, 0);
    wait_cycles(300);
    generators_off();
    settle("mixed configuration");
    check_counters();

    // A probe enabled by a write that waits out the reset samples once
    // the first status copy has arrived
    @(negedge clk_apb);
    rst_apb_n <= 1'b0;
    apb_idle(3);
    ref_model.reset_registers();
    fork
      begin
        apb_transfer(1, 12'(ADDR_PROBES + 16 * 5), 32'h0003_0003, 4'b1111, data, error);
      end
      begin
        apb_idle(5);
        rst_apb_n <= 1'b1;
      end
    join
    if (error !== ref_model.write(12'(ADDR_PROBES + 16 * 5), 32'h0003_0003, 4'b1111)) begin
      fail($sformatf("the probe write that waited out the reset returned PSLVERR %0b", error));
    end
    apb_idle(20);
    apb_read(12'(ADDR_PROBES + 16 * 5 + 8), data);
    if (data !== 32'h8000_0000) begin
      fail($sformatf("probe 5 enabled in reset sampled %08h, expected 80000000", data));
    end
    ref_model.irq_status = 1 << 5;
    apb_check(ADDR_IRQ_STATUS, "probe 5 enabled in reset");
    apb_write(12'(ADDR_PROBES + 16 * 5), 32'h0);
    apb_write(ADDR_IRQ_STATUS, 32'hFFF);
    apb_check(ADDR_IRQ_STATUS, "after clearing probe 5");
    check_counters();
  endtask

  // Cell order with one-cycle credit stalls
  task automatic test_order();
    cycle_limit = 16000;
    power_up();
    release_cores();

    // Credits come back a little late, so each counter touches zero for a
    // cycle at a time and the prefetch then drains at full speed while
    // later cells sit in the staging buffer
    set_ingress(13, 17, 0);
    for (int p = 0; p < 4; p++) generator(p, 1, PERMUTATION[p], 3'b111, 1, 8);
    wait_cycles(1200);
    for (int p = 0; p < 4; p++) generator(p, 1, p ^ 1, 3'b011, 2, 6);
    wait_cycles(1000);
    generators_off();
    settle("order with late credits");

    // A credit limit of 2 with random one-cycle holds and gaps in the traffic
    for (int c = 0; c < 3; c++) apb_write(12'(ADDR_LIMIT + 4 * c), 32'd2);
    apb_idle(2);
    @(cycle_done);
    core_reset_assert(0);
    core_reset_assert(1);
    wait_cycles(20);
    core_reset_release(0);
    core_reset_release(1);
    wait_credits_home(200, "credit limit 2");
    set_ingress(0, 2, 35);
    for (int p = 0; p < 4; p++) begin
      egress_gap_pct[p] = 25;
      generator(p, 1, PERMUTATION[p], 3'b111, 1, 8);
    end
    wait_cycles(1500);
    generators_off();
    settle("order");
    check_counters();
  endtask

  // ====================================================================
  // Resets against grants, closing cells and the configuration copy
  // ====================================================================

  // Block out of reset with every credit home, credits returned within 10 cycles
  task automatic start_traffic(int limit);
    cycle_limit = limit;
    set_ingress(0, 9, 0);
    power_up();
    release_cores();
  endtask

  function automatic int cells_out(int serial);
    return packet_cells.exists(serial) ? packet_cells[serial] : 0;
  endfunction

  function automatic bit delivered_whole(int serial);
    return packet_end.exists(serial) && cells_out(serial) == packet_length[serial];
  endfunction

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(cycle_done);
  endtask

  // Two packets on one channel from the far side to a port whose domain is
  // reset. A packet with no cell on the pins when the domain enters reset
  // has not started, so it must wait and arrive whole afterwards.
  int grant_tries [2][6];
  int grant_lost  [2][6];
  int grant_hits;

  task automatic grant_try(int domain, bit at_end, int step);
    int     source;
    int     port;
    int     channel;
    int     serial [2];
    int     sent   [2];
    int     waited;
    longint fall;
    string  what;
    source  = domain == 0 ? 2 : 0;
    port    = domain == 0 ? 0 : 2;
    channel = $urandom_range(2, 0);

    queue_packet(source, port, channel, at_end ? pick(8, 15) : pick(6, 11));
    serial[0] = packet_serial;
    queue_packet(source, port, channel, pick(2, 5));
    serial[1] = packet_serial;

    // The pin falls step cycles after the start cell is driven, so that the
    // cell is captured step edges before the first edge after the fall, or
    // step cycles after the third cell from the end has left
    waited = 0;
    if (at_end) begin
      while (cells_out(serial[0]) < packet_length[serial[0]] - 3 && waited < 300) begin
        @(cycle_done);
        waited++;
      end
      wait_cycles(step);
    end else begin
      while (!start_driven.exists(serial[0]) && waited < 300) begin
        @(cycle_done);
        waited++;
      end
      wait_until_cycle(start_driven[serial[0]] + step);
    end
    if (waited >= 300) begin
      fail($sformatf("packet %0d from in%0d never reached the point of the reset", serial[0], source));
      return;
    end
    core_reset_assert(domain);
    fall = cycle;

    // What the pins had sent once the domain is in reset
    wait_until_cycle(fall + 4);
    for (int k = 0; k < 2; k++) sent[k] = cells_out(serial[k]);
    wait_until_cycle(fall + 18);
    core_reset_release(domain);
    wait_drained(600, "packets around a delivery reset");

    // A packet that had not started waits out the port's quiet period
    for (int waited = 0; waited < 200; waited++) begin
      if ((sent[0] > 0 || delivered_whole(serial[0])) && (sent[1] > 0 || delivered_whole(serial[1]))) break;
      @(cycle_done);
    end

    grant_tries[at_end][step]++;
    if (at_end && packet_end.exists(serial[0]) && packet_end[serial[0]] - fall inside {[1:2]}) grant_hits++;
    if (!at_end) begin
      what = $sformatf("start cell captured %0d edges before the first edge after the fall", fall - start_driven[serial[0]]);
    end else if (packet_end.exists(serial[0])) begin
      what = $sformatf("end cell of the first out %0d cycles after the fall", packet_end[serial[0]] - fall);
    end else begin
      what = "first packet cut by the reset";
    end
    for (int k = 0; k < 2; k++) begin
      if (sent[k] == 0 && !delivered_whole(serial[k])) begin
        fail($sformatf("packet %0d (number %0d of the try, in%0d to out%0d, channel %0d, %0d cells) had no cell out before the reset of out%0d, and %0d cells arrived after it (%s)",
                       serial[k], k + 1, source, port, channel,
                       packet_length[serial[k]], port, cells_out(serial[k]), what));
        grant_lost[at_end][step]++;
      end
    end
    settle("after a delivery reset", 600);
  endtask

  task automatic test_reset_grant();
    int lost [2];
    start_traffic(16000);

    grant_hits = 0;
    for (int form = 0; form < 2; form++) begin
      for (int step = 0; step < 6; step++) begin
        grant_tries[form][step] = 0;
        grant_lost[form][step]  = 0;
      end
    end

    // Start cells captured up to five edges before the first edge after
    // the fall, then end cells leaving around the fall with a packet behind
    quota = 12;
    for (int domain = 0; domain < 2; domain++) begin
      for (int round = 0; round < 2; round++) begin
        for (int step = 0; step < 6; step++) grant_try(domain, 0, step);
      end
      for (int round = 0; round < 3; round++) begin
        for (int step = 0; step < 5; step++) grant_try(domain, 1, step);
      end
    end
    end_quota("reset_grant");

    lost = '{0, 0};
    for (int form = 0; form < 2; form++) begin
      for (int step = 0; step < 6; step++) begin
        if (grant_tries[form][step] == 0) continue;
        if (form == 0) begin
          $display("reset_grant: start cell captured %0d edges before the first edge after the fall, %0d of %0d tries lost a packet",
                   step, grant_lost[form][step], grant_tries[form][step]);
        end else begin
          $display("reset_grant: fall %0d cycles after the third cell from the end left, %0d of %0d tries lost a packet",
                   step, grant_lost[form][step], grant_tries[form][step]);
        end
        lost[form] += grant_lost[form][step];
      end
    end
    $display("reset_grant: end cell out one or two cycles after the fall in %0d tries", grant_hits);
    $display("FIGURE reset_grant_lost_start %0d", lost[0]);
    $display("FIGURE reset_grant_lost_behind %0d", lost[1]);
    if (grant_hits == 0) fail("no try put the end cell one or two cycles after the fall");
    check_counters();
  endtask

  // A closing cell owed on the far side, then a reset of that side before
  // any credit returns. Nothing sent after the source's own reset may be lost.
  task automatic closing_round(int domain, int head, inout int sent, inout int arrived);
    int source;
    int port;
    int third;
    int left;
    int base;
    int first;
    int count;
    int missing;
    source = domain == 0 ? 0 : 2;
    port   = domain == 0 ? 2 : 0;
    third  = domain == 0 ? 3 : 1;

    // Counter of channel 1 at zero with left cells still in the source
    left = pick(1, 8);
    base = channel_cells[port][1];
    stall_port(port, 3'b010);
    queue_packet(source, port, 1, 4 + left);
    queue_packet(source, port, 1, 12);
    wait_cycles(40);
    wait_still(20, 800, "channel 1 stalled");
    if (channel_cells[port][1] - base != 16) begin
      fail($sformatf("out%0d sent %0d cells on channel 1 before its counter ran out, expected 16",
                     port, channel_cells[port][1] - base));
    end

    // Source reset, so the port owes a closing cell
    @(cycle_done);
    core_reset_assert(domain);
    wait_cycles(16);
    core_reset_release(domain);
    wait_cycles(18);
    while (egress_credit[source][1] == 0 && cycle < rise_cycle[domain] + 200) @(cycle_done);

    // New packets on channel 1 to every port
    first = packet_serial + 1;
    count = pick(9, 11);
    for (int k = 0; k < count; k++) queue_packet(source, k == 0 ? head : $urandom_range(3, 0), 1, pick(2, 6));
    wait_cycles(pick(4, 30));

    // The far side resets before the closing cell has a credit. A packet
    // with cells out on a far port by then may rightly be cut.
    @(cycle_done);
    core_reset_assert(1 - domain);
    wait_cycles(4);
    for (int serial = first; serial <= packet_serial; serial++) begin
      if (domain_of(packet_dest[serial]) != domain && cells_out(serial) > 0 && !delivered_whole(serial)) begin
        packet_length[serial] = -1;
      end
    end
    wait_cycles(12);
    core_reset_release(1 - domain);
    stall_port(port, 3'b000);
    wait_cycles(20);
    for (int q = 0; q < 4; q++) queue_packet(third, q, 1, 3);

    // Everything arrives whole within 1,000 cycles
    for (int waited = 0; waited < 1000; waited++) begin
      missing = 0;
      for (int serial = first; serial <= packet_serial; serial++) begin
        if (packet_length[serial] >= 0 && !delivered_whole(serial)) missing++;
      end
      if (missing == 0) break;
      @(cycle_done);
    end
    for (int serial = first; serial <= packet_serial; serial++) begin
      if (packet_length[serial] < 0) continue;
      if (!delivered_whole(serial)) begin
        fail($sformatf("packet %0d from in%0d on channel 1 (%0d cells) had %0d cells out 1,000 cycles after the reset of %s",
                       serial, serial >= first + count ? third : source, packet_length[serial],
                       cells_out(serial), domain == 0 ? "south" : "north"));
      end else begin
        arrived++;
      end
      sent++;
    end

    // Both sides reset, so that a failed round leaves nothing behind
    @(cycle_done);
    core_reset_assert(0);
    core_reset_assert(1);
    wait_cycles(16);
    core_reset_release(0);
    core_reset_release(1);
    wait_credits_home(200, "after a closing round");
  endtask

  task automatic test_reset_closing();
    int sent;
    int arrived;
    start_traffic(16000);

    // The first new packet goes to each port in turn
    sent    = 0;
    arrived = 0;
    for (int round = 0; round < 8; round++) begin
      quota = 3;
      closing_round(round % 2, round / 2, sent, arrived);
      end_quota($sformatf("reset_closing round %0d", round));
    end
    $display("reset_closing: %0d of %0d packets sent after the source's reset arrived whole", arrived, sent);
    $display("FIGURE reset_closing_lost %0d", sent - arrived);
    check_counters();
  endtask

  // Credits on every channel once they stop changing after a reset
  task automatic wait_credit_counts(string what);
    int still;
    int last;
    int total;
    int waited;
    waited = 0;
    still  = 0;
    last   = -1;
    while (still < 40 && waited < 1500) begin
      @(cycle_done);
      waited++;
      total = 0;
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 3; c++) total = total * 3 + egress_credit[p][c];
      end
      still = total == last && total != 0 ? still + 1 : 0;
      last  = total;
    end
    if (still < 40) fail($sformatf("%s: credits still changing or absent %0d cycles after the reset", what, waited));
  endtask

  int most_cells;

  // One channel 0 packet per pipe as long as its credits, no credit back
  task automatic limit_step(string what, int expected [2]);
    longint start_count [4];
    int     sent;
    for (int q = 0; q < 4; q++) begin
      stall_port(q, 3'b001);
      start_count[q] = channel_cells[q][0];
    end
    for (int p = 0; p < 4; p++) begin
      if (egress_credit[p][0] > 0) queue_packet(p, PERMUTATION[p], 0, egress_credit[p][0]);
    end
    wait_cycles(60);
    wait_still(30, 1000, what);
    for (int q = 0; q < 4; q++) begin
      sent = channel_cells[q][0] - start_count[q];
      if (sent > most_cells) most_cells = sent;
      if (sent != expected[domain_of(q)]) begin
        fail($sformatf("%s: out%0d sent %0d cells on channel 0 with no credit returned, expected %0d",
                       what, q, sent, expected[domain_of(q)]));
      end
      stall_port(q, 3'b000);
    end
    settle(what, 2000);
  endtask

  task automatic write_configuration(int unsigned region [3], int unsigned desc [3],
                                     int unsigned limit [3]);
    for (int c = 0; c < 3; c++) begin
      if (region[c] != ref_model.region[c]) apb_write(12'(ADDR_REGION + 4 * c), region[c]);
      if (desc[c] != ref_model.desc[c]) apb_write(12'(ADDR_DESC + 4 * c), desc[c]);
      if (limit[c] != ref_model.limit[c]) apb_write(12'(ADDR_LIMIT + 4 * c), limit[c]);
    end
  endtask

  // Every pin falls and rises together. The first round is the power-up
  // itself, the others start from a configuration other than the defaults
  // at a new clk_apb phase.
  task automatic config_round(int round, inout int wrong);
    int unsigned region [3];
    int unsigned desc   [3];
    int unsigned limit  [3];
    int          bad;
    int          sixteen [2];
    string       counts;
    quota = 3;
    if (round > 0) begin
      for (int c = 0; c < 3; c++) begin
        region[c] = c == 2 ? 128 - 16 * ((round + c) % 4) : 192 - 16 * ((round + c) % 4);
        desc[c]   = 10 + (round + 3 * c) % 12;
        limit[c]  = 3 + (2 * round + c) % 12;
      end
      write_configuration(region, desc, limit);
      apb_shift_ns = (round * 3.7) - 10.0 * $floor(round * 3.7 / 10.0);
      apb_idle(3);
      @(cycle_done);
      rst_apb_n <= 1'b0;
      ref_model.reset_registers();
      core_reset_assert(0);
      core_reset_assert(1);
    end
    wait_until_cycle(fall_cycle[0] + 16);
    rst_apb_n <= 1'b1;
    core_reset_release(0);
    core_reset_release(1);

    wait_credit_counts($sformatf("power-up state %0d", round));
    bad    = 0;
    counts = "";
    for (int p = 0; p < 4; p++) begin
      counts = {counts, $sformatf(" %0d/%0d/%0d", egress_credit[p][0], egress_credit[p][1], egress_credit[p][2])};
      if (egress_credit[p][0] != 24 || egress_credit[p][1] != 24 || egress_credit[p][2] != 16) bad = 1;
    end
    $display("power-up state %0d: credits per pipe%s", round, counts);
    if (bad) fail($sformatf("power-up state %0d: intakes returned%s credits, expected 24/24/16", round, counts));
    wrong += bad;

    // Without any credit the block has nothing to send until the next round
    sixteen = '{16, 16};
    if (egress_credit[0][0] + egress_credit[1][0] + egress_credit[2][0] + egress_credit[3][0] > 0) begin
      limit_step($sformatf("power-up state %0d", round), sixteen);
    end
    end_quota($sformatf("power-up state %0d", round));
  endtask

  // A short rst_apb_n pulse while the core domains are held in reset. Each
  // domain must copy either the written values or the defaults, not a mix.
  task automatic pulse_round(int round, inout int kept);
    int unsigned region [3];
    int unsigned desc   [3];
    int unsigned limit  [3];
    int          expected [2];
    bit          old      [2];
    region = '{160, 176, 112};
    desc   = '{20, 22, 12};
    limit  = '{12, 10, 8};
    quota  = 3;
    write_configuration(region, desc, limit);
    apb_idle(3);

    @(cycle_done);
    core_reset_assert(0);
    core_reset_assert(1);
    wait_cycles(pick(2, 12));
    #(0.1 * pick(1, 9));
    rst_apb_n = 1'b0;
    #(round % 3 == 0 ? 1.5 : round % 3 == 1 ? 7.0 : 23.0);
    rst_apb_n = 1'b1;
    ref_model.reset_registers();
    wait_until_cycle(fall_cycle[0] + 16 + pick(0, 6));
    core_reset_release(0);
    core_reset_release(1);

    wait_credit_counts($sformatf("rst_apb_n pulse %0d", round));
    for (int d = 0; d < 2; d++) begin
      old[d]      = egress_credit[2 * d][0] == desc[0];
      expected[d] = old[d] ? limit[0] : 16;
      for (int p = 2 * d; p < 2 * d + 2; p++) begin
        for (int c = 0; c < 3; c++) begin
          if (egress_credit[p][c] != (old[d] ? desc[c] : c == 2 ? 16 : 24)) begin
            fail($sformatf("rst_apb_n pulse %0d: in%0d returned %0d, %0d and %0d credits, neither the written %0d, %0d and %0d nor the defaults",
                           round, p, egress_credit[p][0], egress_credit[p][1], egress_credit[p][2],
                           desc[0], desc[1], desc[2]));
            break;
          end
        end
      end
      if (old[d]) begin
        for (int c = 0; c < 3; c++) begin
          ref_model.active_region[d][c] = region[c];
          ref_model.active_desc[d][c]   = desc[c];
          ref_model.active_limit[d][c]  = limit[c];
        end
        for (int q = 2 * d; q < 2 * d + 2; q++) begin
          for (int c = 0; c < 3; c++) ingress_count[q][c] = limit[c];
        end
      end
      kept += old[d];
    end
    limit_step($sformatf("rst_apb_n pulse %0d", round), expected);
    end_quota($sformatf("rst_apb_n pulse %0d", round));
  endtask

  task automatic test_reset_config();
    int wrong;
    int kept;
    cycle_limit = 60000;
    set_ingress(0, 9, 0);

    wrong      = 0;
    most_cells = 0;
    for (int round = 0; round < 12; round++) config_round(round, wrong);
    kept = 0;
    for (int round = 0; round < 6; round++) pulse_round(round, kept);

    $display("reset_config: %0d of 12 power-up states gave other credits than 24, 24 and 16", wrong);
    $display("reset_config: %0d of 12 domain copies kept the written values over a rst_apb_n pulse", kept);
    $display("FIGURE reset_config_wrong_states %0d", wrong);
    $display("FIGURE reset_config_most_cells %0d", most_cells);
    check_counters();
  endtask

  // ====================================================================
  // Rate and latency of one intake
  // ====================================================================

  // Keep the egress queue of a pipe full with packets on random channels
  // of the mask, so that it sends whenever it holds a credit
  function automatic void top_up(int p, int q, int channels, int min_length, int max_length);
    int queued;
    int channel;
    queued = egress_queue[p][0].size() + egress_queue[p][1].size() + egress_queue[p][2].size();
    while (queued < 24) begin
      do channel = $urandom_range(2, 0); while (!channels[channel]);
      queue_packet(p, q, channel, pick(min_length, max_length));
      queued += packet_length[packet_serial];
    end
  endfunction

  // Cells that a port sends in a window after its first 64
  task automatic stream_window(int p, int q, int channels, int min_length, int max_length,
                               int window, output int cells);
    longint start;
    int     waited;
    start  = port_cells[q];
    waited = 0;
    while (port_cells[q] - start < 64 && waited < 1000) begin
      top_up(p, q, channels, min_length, max_length);
      @(cycle_done);
      waited++;
    end
    start = port_cells[q];
    for (int k = 0; k < window; k++) begin
      top_up(p, q, channels, min_length, max_length);
      @(cycle_done);
    end
    cells = port_cells[q] - start;
    settle("stream", 2000);
  endtask

  task automatic test_stream_rate();
    int cells;
    int worst;
    int mixed;
    start_traffic(20000);

    // Back-to-back 4-cell packets on one channel, every port in turn
    worst = 1000;
    for (int p = 0; p < 4; p++) begin
      stream_window(p, PERMUTATION[p], 1 << (p % 3), 4, 4, 1000, cells);
      $display("in%0d to out%0d, channel %0d, 4-cell packets: %0d cells in 1000 cycles", p,
               PERMUTATION[p], p % 3, cells);
      if (cells < 1000) begin
        fail($sformatf("out%0d sent %0d cells in 1000 cycles from one channel of in%0d, expected one a cycle",
                       PERMUTATION[p], cells, p));
      end
      if (cells < worst) worst = cells;
    end

    // A random channel per packet of 4 to 12 cells
    stream_window(1, 3, 3'b111, 4, 12, 2000, mixed);
    $display("in1 to out3, mixed channels, 4- to 12-cell packets: %0d cells in 2000 cycles", mixed);
    if (mixed < 2000) begin
      fail($sformatf("out3 sent %0d cells in 2000 cycles from in1 with channels mixed, expected one a cycle", mixed));
    end

    // Lone packets of 1,024 cells
    ref_model.latency_on = 1;
    for (int p = 0; p < 4; p++) begin
      queue_packet(p, p ^ 1, (p + 1) % 3, 1024);
      settle("lone packet", 2500);
    end
    ref_model.latency_on = 0;

    $display("worst cell of a lone packet: %s", ref_model.latency_cell);
    $display("FIGURE stream_cells_per_1000 %0d", worst);
    $display("FIGURE stream_mixed_cells_per_2000 %0d", mixed);
    $display("FIGURE lone_latency_cycles %0d", ref_model.latency_worst);
    if (ref_model.latency_worst > 8) begin
      fail($sformatf("a cell of a lone 1,024-cell packet took %0d cycles, above 8 (%0d cells over)",
                     ref_model.latency_worst, ref_model.latency_over));
    end
  endtask

  function automatic void set_egress_lag(int low_channels, int channel_2);
    egress_lag_max = '{low_channels, low_channels, channel_2};
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 3; c++) begin
        egress_usable[p][c] = {};
        if (egress_lag_max[c] > 0) repeat (egress_credit[p][c]) egress_usable[p][c].push_back(cycle);
      end
    end
  endfunction

  task automatic test_mixed_latency();
    int worst;
    int over;
    start_traffic(20000);

    // 4-cell packets on channels 0, 1 and 2 in turn from one intake, each
    // pipe sending its packets in order while it holds their credits
    for (int p = 0; p < 4; p++) egress_in_order[p] = 1;
    ref_model.latency_on = 1;
    for (int pair = 0; pair < 2; pair++) begin
      for (int k = 0; k < 330; k++) queue_packet(pair == 0 ? 0 : 3, pair == 0 ? 2 : 1, k % 3, 4);
      settle("channels in turn", 4000);
    end
    $display("4-cell packets on channels in turn: worst %0d cycles, %0d cells over 8, worst %s",
             ref_model.latency_worst, ref_model.latency_over, ref_model.latency_cell);
    worst = ref_model.latency_worst;
    over  = ref_model.latency_over;

    // Contention-free workload, a random channel per packet of 4 to 64
    // cells, egress pipes lagging on their credits
    ref_model.latency_worst = 0;
    ref_model.latency_over  = 0;
    set_egress_lag(20, 12);
    for (int k = 0; k < 3000; k++) begin
      for (int p = 0; p < 4; p++) top_up(p, PERMUTATION[p], 3'b111, 4, 64);
      @(cycle_done);
    end
    settle("contention-free workload", 4000);
    set_egress_lag(0, 0);
    ref_model.latency_on = 0;
    $display("contention-free workload, 4- to 64-cell packets: worst %0d cycles, %0d cells over 8, worst %s",
             ref_model.latency_worst, ref_model.latency_over, ref_model.latency_cell);
    if (ref_model.latency_worst > worst) worst = ref_model.latency_worst;
    over += ref_model.latency_over;

    $display("FIGURE mixed_latency_cycles %0d", worst);
    $display("FIGURE mixed_latency_over %0d", over);
    if (worst > 8) fail($sformatf("cell latency %0d cycles is above 8, %0d cells over", worst, over));
  endtask

  // ====================================================================
  // Channels interleaved from one intake
  // ====================================================================

  // One planned entry a cycle from every pipe, each sent in its own cycle
  task automatic send_plan(send_t plan [4][$]);
    while (plan[0].size() > 0) begin
      for (int p = 0; p < 4; p++) begin
        send_t entry;
        entry = plan[p].pop_front();
        if (entry.kind == CREDITED) egress_queue[p][entry.item.pass].push_back(entry);
      end
      @(cycle_done);
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 3; c++) begin
          if (egress_queue[p][c].size() > 0) begin
            fail($sformatf("in%0d held a planned cell on channel %0d for want of a credit", p, c));
            egress_queue[p][c] = {};
          end
        end
      end
    end
  endtask

  // A packet of channel high that waits for its grant fills the prefetch,
  // so its end cell is refilled from the staging buffer. The next packet
  // of that channel starts gap cycles later, around that refill, and is
  // followed by a cell of an open packet of channel low. That cell goes
  // past the banks and must still leave after the start cell.
  task automatic interleave_round(int high, int low, int gap, int shift);
    send_t plan [4][$];
    send_t idle;
    idle      = '0;
    idle.kind = IDLE;
    for (int p = 0; p < 4; p++) begin
      send_t opened [$];
      send_t first  [$];
      send_t second [$];
      int    port;
      port = (p + shift) % 4;
      queue_packet(p, port, low, 3);
      opened = egress_queue[p][low];
      egress_queue[p][low] = {};
      queue_packet(p, port, high, 4);
      first = egress_queue[p][high];
      egress_queue[p][high] = {};
      queue_packet(p, port, high, 4);
      second = egress_queue[p][high];
      egress_queue[p][high] = {};

      plan[p].push_back(opened[0]);
      repeat (6) plan[p].push_back(idle);
      foreach (first[k]) plan[p].push_back(first[k]);
      repeat (gap) plan[p].push_back(idle);
      plan[p].push_back(second[0]);
      plan[p].push_back(opened[1]);
      for (int k = 1; k < 4; k++) plan[p].push_back(second[k]);
      plan[p].push_back(opened[2]);
    end
    send_plan(plan);
    settle("interleaved channels");
  endtask

  task automatic test_interleave();
    int round;
    start_traffic(12000);
    order_check = 1;
    round       = 0;

    // Each round moves every pipe to another port, so that no output is
    // still held on its source and each first packet waits for a grant
    for (int high = 0; high < 3; high++) begin
      for (int low = 0; low < 3; low++) begin
        if (low == high) continue;
        for (int gap = 0; gap < 4; gap++) begin
          interleave_round(high, low, gap, round % 3 + 1);
          round++;
        end
      end
    end
    $display("interleaved channels: %0d cells out of arrival order", order_faults);
    check_counters();
  endtask

  // ====================================================================
  // Cells held for another delivery port
  // ====================================================================

  // Wait until no cell from pipe p to port q is queued or inside the block
  task automatic wait_stream_out(int p, int q, int limit, string what);
    int waited;
    waited = 0;
    while (egress_queue[p][1].size() + egress_queue[p][2].size() > 0 ||
           ref_model.stream[p][q][1].size() + ref_model.stream[p][q][2].size() > 0) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: cells from in%0d to out%0d did not leave within %0d cycles%s",
                       what, p, q, limit, ref_model.leftovers()));
        return;
      end
    end
  endtask

  // Pipe p keeps 24 cells of channels 1 and 2 queued for port q, either
  // 4-cell packets on the two channels in turn or a random channel per
  // packet, and the latency of those cells alone is recorded
  task automatic held_stream(int p, int q, bit in_turn, int max_length, int duration,
                             output int worst, output int over, output string worst_cell);
    int channel;
    int queued;
    channel = 1;
    ref_model.latency_worst = 0;
    ref_model.latency_over  = 0;
    ref_model.latency_cell  = "none";
    ref_model.latency_on    = 1;
    for (int k = 0; k < duration; k++) begin
      queued = egress_queue[p][1].size() + egress_queue[p][2].size();
      while (queued < 24) begin
        if (!in_turn) channel = pick(1, 2);
        queue_packet(p, q, channel, pick(4, max_length));
        queued += packet_length[packet_serial];
        if (in_turn) channel = 3 - channel;
      end
      @(cycle_done);
    end
    wait_stream_out(p, q, 2000, "held stream");
    ref_model.latency_on = 0;
    worst      = ref_model.latency_worst;
    over       = ref_model.latency_over;
    worst_cell = ref_model.latency_cell;
  endtask

  // Pipe p leaves 24 channel-0 cells in its buffer for port r, whose
  // ingress pipe keeps its channel-0 credits, and then streams to port q,
  // which no other intake sends to after pipe o has left two packets there.
  // The stream goes packet by packet in order, or with the cells of the
  // two channels taken in turn.
  task automatic held_round(int round, bit in_order, inout int worst, inout int over,
                            inout int streams_over);
    int     p;
    int     q;
    int     r;
    int     o;
    int     waited;
    longint start_cells;
    int     stream_worst [2];
    int     stream_over  [2];
    string  stream_cell  [2];

    p = pick(0, 3);
    q = pick(0, 3);
    do r = pick(0, 3); while (r == q);
    do o = pick(0, 3); while (o == p);

    // Channel-0 packet left in pipe p
    stall_port(r, 3'b001);
    start_cells = channel_cells[r][0];
    queue_packet(p, r, 0, 40);
    waited = 0;
    while (egress_queue[p][0].size() > 0 && waited < 500) begin
      @(cycle_done);
      waited++;
    end
    wait_cycles(20);
    if (channel_cells[r][0] - start_cells != 16 || ref_model.waiting_cells() != 24) begin
      fail($sformatf("round %0d: out%0d sent %0d cells of the 40 from in%0d and %0d wait, expected 16 and 24",
                     round, r, channel_cells[r][0] - start_cells, p, ref_model.waiting_cells()));
    end

    // Last grants of port q to pipe o
    queue_packet(o, q, 1, 4);
    queue_packet(o, q, 2, 4);
    wait_stream_out(o, q, 200, $sformatf("round %0d", round));
    wait_cycles(100);

    // Streams to port q beside the held cells
    egress_in_order[p] = in_order;
    held_stream(p, q, 1, 4, 1500, stream_worst[0], stream_over[0], stream_cell[0]);
    held_stream(p, q, 0, 33, 4000, stream_worst[1], stream_over[1], stream_cell[1]);
    egress_in_order[p] = 0;
    for (int k = 0; k < 2; k++) begin
      string shape;
      string sending;
      shape   = k == 0 ? "4-cell packets on channels 1 and 2 in turn" :
                "4- to 33-cell packets on a random channel of 1 and 2";
      sending = in_order ? "packets in order" : "cells of the channels in turn";
      $display("round %0d, in%0d to out%0d beside 24 cells held for out%0d (out%0d last from in%0d), %s, %s: worst %0d cycles, %0d cells over 8, worst %s",
               round, p, q, r, q, o, shape, sending, stream_worst[k], stream_over[k], stream_cell[k]);
      if (stream_worst[k] > worst) worst = stream_worst[k];
      over += stream_over[k];
      if (stream_worst[k] > 8) streams_over++;
    end

    // Held cells leave
    stall_port(r, 0);
    settle($sformatf("held cells of round %0d", round));
  endtask

  task automatic test_held_port();
    int worst;
    int over;
    int streams_over;
    start_traffic(32000);
    order_check  = 1;
    worst        = 0;
    over         = 0;
    streams_over = 0;

    // Order faults are capped at 8 printed lines, so that the run reaches
    // its latency verdict and still prints it within the first 12 errors
    quota = 8;
    for (int round = 0; round < 4; round++) held_round(round, round % 2 == 0, worst, over, streams_over);
    end_quota("held_port");

    $display("streams beside held cells: %0d cells out of arrival order", order_faults);
    $display("FIGURE held_port_cycles %0d", worst);
    $display("FIGURE held_port_over %0d", over);
    $display("FIGURE held_port_order_faults %0d", order_faults);
    if (worst > 8) begin
      fail($sformatf("%0d of 8 streams beside held cells had cells above 8 cycles, worst %0d cycles, %0d cells over",
                     streams_over, worst, over));
    end
    check_counters();
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  function automatic void clear_run_state();
    ref_model     = new();
    cycle         = 0;
    cycle_limit   = 20000;
    window_start  = -1;
    window_cells  = 0;
    idle_junk     = 0;
    for (int d = 0; d < 2; d++) begin
      // The reset pins are low from the first cycle
      fall_cycle[d] = 0;
      rise_cycle[d] = 0;
      released[d]   = 0;
      flushed[d]    = 1;
    end
    for (int c = 0; c < 3; c++) egress_lag_max[c] = 0;
    for (int p = 0; p < 4; p++) begin
      egress_pointer[p]     = 0;
      egress_gap_pct[p]     = 0;
      overflow_go[p]        = 0;
      egress_in_order[p]    = 0;
      gen_mode[p]           = 0;
      port_cells[p]         = 0;
      credit_probe_cycle[p] = -1;
      credit_probe_seen[p]  = -1;
      for (int c = 0; c < 3; c++) rotation_on[p][c] = 0;
      sends[p]              = 0;
      captured_valid[p]     = 0;
      inject_valid[p]       = 0;
      out_last[p]           = '0;
      delay_min[p]          = 0;
      delay_max[p]          = 0;
      skip_pct[p]           = 0;
      for (int c = 0; c < 3; c++) begin
        egress_credit[p][c]   = 0;
        cap_reported[p][c]    = 0;
        ingress_count[p][c]   = 16;
        ingress_stall[p][c]   = 0;
        ingress_release[p][c] = 0;
        channel_cells[p][c]   = 0;
        egress_usable[p][c]   = {};
      end
      for (int s = 0; s < 4; s++) begin
        egress_queue[p][s]  = {};
        credit_due[p][s]    = {};
        arrival_queue[p][s] = {};
      end
    end
    order_check  = 0;
    order_faults = 0;
  endfunction

  // Every domain back into reset between the tests of one run
  task automatic restart();
    @(cycle_done);
    core_reset_assert(0);
    core_reset_assert(1);
    rst_apb_n <= 1'b0;
    wait_cycles(8);
    run_cycles += cycle;
    clear_run_state();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":      test_workload();
      "latency":       test_latency();
      "contention":    test_contention();
      "deadlock":      test_deadlock();
      "one_cell":      test_one_cell();
      "max_length":    test_max_length();
      "apb":           test_apb();
      "errors":        test_errors();
      "reset_core":    test_reset_core();
      "reset_apb":     test_reset_apb();
      "order":         test_order();
      "reset_grant":   test_reset_grant();
      "reset_closing": test_reset_closing();
      "reset_config":  test_reset_config();
      "stream_rate":   test_stream_rate();
      "mixed_latency": test_mixed_latency();
      "interleave":    test_interleave();
      "held_port":     test_held_port();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string names [$];
    int    first;
    int    errors_before;

    errors        = 0;
    packet_serial = 0;
    run_cycles    = 0;
    failed_tests  = "";
    clear_run_state();

    // A run may name several tests, separated by commas, which then run
    // one after the other from a reset of every domain
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    foreach (names[k]) begin
      if (k > 0) restart();
      $display("test %s, seed %0d", names[k], seed);
      errors_before     = errors;
      test_errors_start = errors;
      run_test(names[k]);
      $display("test %s: %0d cells delivered, %0d errors", names[k], ref_model.delivered,
               errors - errors_before);
      if (errors > errors_before) failed_tests = {failed_tests, ",", names[k]};
    end
    finish_run();
  end

  // Whole-run watchdog in simulated time
  initial begin
    #200us;
    $display("ERROR watchdog: run %s still going at 200 us", test_name);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
