module facc_tb;
  import facc_model_pkg::*;
  import facc_ahb_pkg::*;
  import facc_stimulus_pkg::*;

  localparam int STATUS_PORTS_OPEN = 0;
  localparam int STATUS_DRAIN_BUSY = 1;
  localparam int STATUS_QUIET = 3;

  localparam int MODE_OFF = 0;
  localparam int MODE_FULL = 1;
  localparam int MODE_QUARTER = 2;
  localparam int MODE_BANK = 3;
  localparam int MODE_DROPPED = 4;
  localparam int MODE_ROW_ZERO = 5;
  localparam int MODE_FENCE = 6;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  // inputs change this long after a clock edge, outputs are read this long before one
  localparam real DRIVE_NS = 0.030;
  localparam real SAMPLE_NS = 0.002;
  localparam real FABRIC_PERIOD_NS = 2.0;

  // clocks
  real period_ns;
  real core_high_ns;
  real fabric_phase_ns;
  logic clk_core;
  logic clk_fabric;
  event core_sample;
  event fabric_sample;
  longint core_cycle;

  // design ports
  logic rst_core_n;
  logic rst_fabric_n;
  logic [3:0] pair_valid;
  logic [147:0] pair_data [4];
  wire [3:0] pair_ready;
  logic import_valid;
  logic [265:0] import_data;
  wire import_ready;
  wire drain_valid;
  wire [265:0] drain_data;
  logic drain_ready;
  logic test_mode;
  logic test_scan_en;
  logic [31:0] test_scan_in;
  wire [31:0] test_scan_out;
  logic test_bist_start;
  wire test_bist_done;
  wire test_bist_fail;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic ahb_hready_low;
  event ahb_taken;

  assign ahb_hready = ahb_hreadyout && !ahb_hready_low;

  facc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .pair0_valid(pair_valid[0]),
    .pair0_data(pair_data[0]),
    .pair0_ready(pair_ready[0]),
    .pair1_valid(pair_valid[1]),
    .pair1_data(pair_data[1]),
    .pair1_ready(pair_ready[1]),
    .pair2_valid(pair_valid[2]),
    .pair2_data(pair_data[2]),
    .pair2_ready(pair_ready[2]),
    .pair3_valid(pair_valid[3]),
    .pair3_data(pair_data[3]),
    .pair3_ready(pair_ready[3]),
    .import_valid(import_valid),
    .import_data(import_data),
    .import_ready(import_ready),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .drain_ready(drain_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out),
    .test_bist_start(test_bist_start),
    .test_bist_done(test_bist_done),
    .test_bist_fail(test_bist_fail)
  );

  // bench state
  facc_model model;
  facc_stimulus stimulus;
  string test_name;
  int num_banks;
  bit fault_run;
  bit checks_on;
  bit finished;

  logic [147:0] pair_queue [4][$];
  logic [265:0] import_queue [$];
  int pair_mode;
  int import_mode;
  int focus_bank;
  int stream_port;
  bit stream_on;
  bit crowd_on;
  int quarter_port;
  int drain_ready_mode;
  int drain_stretch;

  longint pairs_accepted [4];
  longint halves_accepted;
  longint imports_accepted;
  longint bank_updates [8];
  longint bank_update_cycle [8];
  longint drain_end_cycle;
  longint flood_updates;
  longint flood_cycle;
  longint atoms_taken;
  int drain_index;
  int drains_pending;
  int drains_done;
  int bist_done_falls;
  int bist_done_rises;
  longint bist_fall_cycle;
  int bist_falls_mark;
  int bist_rises_mark;
  bit bist_done_mark;
  longint bist_start_cycle;
  bit bist_done_last;

  bit software_port_en;
  bit fabric_closed;
  longint close_grace_until;
  longint core_release_cycle;
  bit core_reset_event;
  bit drain_hold;
  logic [265:0] drain_hold_data;
  logic [4:0] ready_after_drive;
  realtime core_reset_fall;
  bit drain_loop_done;
  realtime fabric_edge_time;
  logic [265:0] drained_atom [1024];
  logic [1:0] power_up_outputs [2];

  // results
  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s at %0.3f ns", test_name, message, $realtime);
      $fatal(1, "BENCH FAIL %s", message);
    end
  endtask

  task automatic pass();
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // core clock
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_cycle = 0;
    forever begin
      #(period_ns - core_high_ns - SAMPLE_NS);
      ->core_sample;
      #(SAMPLE_NS);
      clk_core = 1'b1;
      core_cycle++;
      #(core_high_ns);
      clk_core = 1'b0;
    end
  end

  // fabric clock, asynchronous with a phase that moves with the seed
  initial begin
    clk_fabric = 1'b0;
    fabric_phase_ns = real'($urandom_range(10, 1990)) / 1000.0;
    #(fabric_phase_ns);
    forever begin
      #(FABRIC_PERIOD_NS / 2.0 - SAMPLE_NS);
      ->fabric_sample;
      #(SAMPLE_NS);
      fabric_edge_time = $realtime;
      clk_fabric = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0);
      clk_fabric = 1'b0;
    end
  end

  // port state seen by the checks
  function automatic bit ports_may_be_open();
    if (core_cycle <= close_grace_until)
      return 1'b1;
    if (rst_core_n !== 1'b1)
      return $realtime - core_reset_fall < 0.5;
    // the memory clear after a core reset writes 128 rows before any port opens
    if (core_cycle < core_release_cycle + 128)
      return 1'b0;
    return software_port_en && !fabric_closed;
  endfunction

  function automatic void count_update(input int slot);
    if (slot < 128 * num_banks) begin
      bank_updates[slot / 128]++;
      bank_update_cycle[slot / 128] = core_cycle;
    end
  endfunction

  // A bank has nothing to do once every update accepted for it has been written and
  // no drain or memory clear is running, and its root clock gate must then be closed.
  // Twice the twelve cycles from acceptance to the write allow for queueing at quarter load.
  function automatic bit bank_idle(input int bank);
    if (!checks_on || finished || (test_name != "idle" && test_name != "quarter"))
      return 1'b0;
    if (rst_core_n !== 1'b1 || core_cycle < core_release_cycle + 200)
      return 1'b0;
    if (drains_pending != 0 || core_cycle < drain_end_cycle + 24)
      return 1'b0;
    return core_cycle >= bank_update_cycle[bank] + 24;
  endfunction

  // fault summary bits
  // Each flag is clear, set by a transfer, or unsure after a W1C that may have met a
  // raise in flight. Index 0 to 31 is RANGE_FLAGS, 32 to 36 DROP_FLAGS. A set flag must
  // read set from its due cycle on, counted at the read's address phase. RANGE_DUE and
  // ALONE_DUE also bound the quiet window before and after a lone transfer.
  localparam int FLAG_COUNT = 37;
  localparam int DROP_FIRST = 32;
  localparam int DROP_DUE = 1;
  localparam int RANGE_DUE = 64;
  localparam int ALONE_DUE = 8;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  localparam int FLAG_CLEAR = 0;
  localparam int FLAG_SET = 1;
  localparam int FLAG_UNSURE = 2;

  int flag_state [FLAG_COUNT];
  longint flag_due [FLAG_COUNT];
  longint flag_due_alone [FLAG_COUNT];
  longint flag_raised [FLAG_COUNT];
  longint last_transfer_cycle;
  longint alone_cycle;
  longint flags_reset_cycle;
  longint ahb_phase_cycle [$];

  function automatic void flags_reset();
    for (int index = 0; index < FLAG_COUNT; index++) begin
      flag_state[index] = FLAG_CLEAR;
      flag_due[index] = NEVER;
      flag_due_alone[index] = NEVER;
    end
    last_transfer_cycle = -1000;
    alone_cycle = -1;
    flags_reset_cycle = core_cycle;
  endfunction

  // flags raised by the transfers taken at the coming edge
  function automatic void flags_raise(input logic [31:0] range_bits, input logic [31:0] drop_bits,
                                      input int transfers);
    longint cycle;
    bit alone;
    bit raised;

    if (transfers == 0)
      return;
    cycle = core_cycle + 1;

    // another transfer soon after a lone one takes its short bound away
    if (alone_cycle >= 0 && cycle - alone_cycle <= ALONE_DUE)
      for (int index = 0; index < DROP_FIRST; index++)
        if (flag_due_alone[index] == alone_cycle + ALONE_DUE)
          flag_due_alone[index] = NEVER;
    alone = transfers == 1 && cycle - last_transfer_cycle > RANGE_DUE;
    alone_cycle = alone ? cycle : -1;
    last_transfer_cycle = cycle;

    for (int index = 0; index < FLAG_COUNT; index++) begin
      raised = index < DROP_FIRST ? range_bits[index] : drop_bits[index - DROP_FIRST];
      if (!raised)
        continue;
      flag_raised[index] = cycle;
      if (flag_state[index] == FLAG_UNSURE)
        continue;
      flag_state[index] = FLAG_SET;
      if (index >= DROP_FIRST && cycle + DROP_DUE < flag_due[index])
        flag_due[index] = cycle + DROP_DUE;
      if (index < DROP_FIRST && cycle + RANGE_DUE < flag_due[index])
        flag_due[index] = cycle + RANGE_DUE;
      if (index < DROP_FIRST && alone && cycle + ALONE_DUE < flag_due_alone[index])
        flag_due_alone[index] = cycle + ALONE_DUE;
    end
  endfunction

  // W1C writes of the flags and fault bits of STATUS reads, once a transfer ends
  task automatic flags_observe(input int index);
    ahb_request_t request;
    ahb_result_t result;
    longint phase;
    longint due;
    int first;
    int count;
    int due_index;
    bit all_clear;

    request = ahb_requests[index];
    result = ahb_results[index];
    phase = ahb_phase_cycle[index];
    if (!checks_on || phase == NEVER || phase <= flags_reset_cycle)
      return;

    // A write that ends with ERROR never reached the core. One cut off by a fabric
    // reset may have cleared its bits or not.
    if (request.write && (request.address == ADDR_RANGE_FLAGS || request.address == ADDR_DROP_FLAGS) &&
        result.response != ERROR) begin
      first = request.address == ADDR_RANGE_FLAGS ? 0 : DROP_FIRST;
      count = request.address == ADDR_RANGE_FLAGS ? DROP_FIRST : FLAG_COUNT - DROP_FIRST;
      for (int offset = 0; offset < count; offset++) begin
        if (!request.data[offset] || flag_state[first + offset] == FLAG_CLEAR)
          continue;
        if (result.response == OKAY && flag_raised[first + offset] + RANGE_DUE <= phase) begin
          flag_state[first + offset] = FLAG_CLEAR;
          flag_due[first + offset] = NEVER;
          flag_due_alone[first + offset] = NEVER;
        end else begin
          flag_state[first + offset] = FLAG_UNSURE;
        end
      end
    end

    if (!request.write && request.address == ADDR_STATUS && result.response == OKAY) begin
      for (int group = 0; group < 2; group++) begin
        first = group == 0 ? 0 : DROP_FIRST;
        count = group == 0 ? DROP_FIRST : FLAG_COUNT - DROP_FIRST;
        all_clear = 1'b1;
        due_index = -1;
        due = NEVER;
        for (int offset = 0; offset < count; offset++) begin
          if (flag_state[first + offset] != FLAG_CLEAR)
            all_clear = 1'b0;
          if (flag_state[first + offset] == FLAG_SET && flag_due[first + offset] < due) begin
            due = flag_due[first + offset];
            due_index = offset;
          end
          if (flag_state[first + offset] == FLAG_SET && flag_due_alone[first + offset] < due) begin
            due = flag_due_alone[first + offset];
            due_index = offset;
          end
        end
        if (due <= phase && result.data[8 + group] !== 1'b1)
          fail($sformatf("STATUS read from core cycle %0d reads %h, %s low since cycle %0d (%s bit %0d)", phase,
                         result.data, group == 0 ? "RANGE_ANY" : "DROP_ANY", due,
                         group == 0 ? "RANGE_FLAGS" : "DROP_FLAGS", due_index));
        if (all_clear && result.data[8 + group] !== 1'b0)
          fail($sformatf("STATUS read from core cycle %0d reads %h, %s high with every %s bit clear", phase,
                         result.data, group == 0 ? "RANGE_ANY" : "DROP_ANY", group == 0 ? "RANGE_FLAGS" : "DROP_FLAGS"));
      end
    end
  endtask

  // core monitor
  task automatic core_monitor();
    logic [4:0] ready_now;
    logic [265:0] atom;
    int expected_slot;
    string message;
    logic [31:0] range_before;
    logic [31:0] drop_before;
    longint transfers_before;

    ready_now = {import_ready, pair_ready};
    if (!checks_on)
      return;

    if ($isunknown(ready_now) || $isunknown(drain_valid) || $isunknown(test_bist_done) ||
        $isunknown(test_bist_fail))
      fail($sformatf("unknown control output ready %b drain_valid %b bist %b%b", ready_now, drain_valid,
                     test_bist_done, test_bist_fail));

    if (rst_core_n !== 1'b1 && !ports_may_be_open() && (ready_now != 5'd0 || drain_valid !== 1'b0))
      fail($sformatf("ready %b drain_valid %b during core reset", ready_now, drain_valid));

    if (ready_now != 5'd0 && !ports_may_be_open())
      fail($sformatf("ready %b while the ports must be closed", ready_now));

    if (!core_reset_event && ready_now != ready_after_drive)
      fail($sformatf("ready changed within a cycle from %b to %b", ready_after_drive, ready_now));

    // the model's flags hold only this cycle's raises until the transfers are taken
    range_before = model.range_flags;
    drop_before = model.drop_flags;
    transfers_before = halves_accepted / 2 + imports_accepted;
    model.range_flags = '0;
    model.drop_flags = '0;

    // pair and import transfers
    for (int port = 0; port < 4; port++) begin
      if (pair_valid[port] && pair_ready[port] && rst_core_n === 1'b1) begin
        model.pair(port, pair_data[port]);
        void'(pair_queue[port].pop_front());
        pairs_accepted[port]++;
        halves_accepted += 2;
        count_update(int'(pair_data[port][9:0]));
        count_update(int'(pair_data[port][19:10]));
      end
    end
    if (import_valid && import_ready && rst_core_n === 1'b1) begin
      model.import_word(import_data);
      void'(import_queue.pop_front());
      imports_accepted++;
      count_update(int'(import_data[9:0]));
    end
    flags_raise(model.range_flags, model.drop_flags, int'(halves_accepted / 2 + imports_accepted - transfers_before));
    model.range_flags |= range_before;
    model.drop_flags |= drop_before;

    // drain output held until taken
    if (drain_hold && !core_reset_event) begin
      if (drain_valid !== 1'b1 || drain_data !== drain_hold_data)
        fail($sformatf("drain atom changed before it was taken, slot %0d", drain_hold_data[9:0]));
    end
    drain_hold = drain_valid && !drain_ready && rst_core_n === 1'b1;
    drain_hold_data = drain_data;

    if (drain_valid && drain_ready && rst_core_n === 1'b1) begin
      atom = drain_data;
      if (drains_pending == 0)
        fail($sformatf("atom of slot %0d with no drain started", atom[9:0]));
      expected_slot = drain_slot(drain_index, num_banks);
      if (int'(atom[9:0]) != expected_slot)
        fail($sformatf("drain gave slot %0d at position %0d, expected %0d", atom[9:0], drain_index,
                       expected_slot));
      if (!model.drain_atom(atom, message))
        fail({"drained sums differ: ", message});
      drained_atom[int'(atom[9:0])] = atom;
      atoms_taken++;
      drain_index++;
      if (drain_index == 128 * num_banks) begin
        drain_index = 0;
        drains_pending--;
        drain_end_cycle = core_cycle;
        drains_done++;
        model.close_window();
      end
    end

    if (bist_done_last && !test_bist_done) begin
      bist_done_falls++;
      bist_fall_cycle = core_cycle;
    end
    if (!bist_done_last && test_bist_done)
      bist_done_rises++;
    bist_done_last = test_bist_done;
    core_reset_event = 1'b0;
  endtask

  // core driver
  task automatic core_drive();
    int slot_a;
    int slot_b;

    for (int port = 0; port < 4; port++) begin
      case (pair_mode)
        MODE_FULL: begin
          if (pair_queue[port].size() < 2)
            pair_queue[port].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.random_slot()));
        end
        MODE_BANK: begin
          if (pair_queue[port].size() < 2) begin
            slot_a = stimulus.bank_slot(focus_bank);
            slot_b = $urandom_range(0, 1) ? stimulus.bank_slot(focus_bank) : stimulus.random_slot();
            pair_queue[port].push_back($urandom_range(0, 1) ? stimulus.random_pair(slot_a, slot_b) : stimulus.random_pair(slot_b, slot_a));
          end
        end
        // offered only when ready is high, so a pair is never left waiting
        MODE_ROW_ZERO: begin
          if (pair_queue[port].size() == 0 && pair_ready[port]) begin
            slot_a = 128 * focus_bank;
            slot_b = slot_a + int'($urandom_range(1, 127));
            pair_queue[port].push_back(port % 2 == 0 ? stimulus.random_pair(slot_a, slot_b) : stimulus.random_pair(slot_b, slot_a));
          end
        end
        MODE_FENCE: begin
          if (port == stream_port) begin
            if (stream_on && pair_queue[port].size() == 0 && pair_ready[port])
              pair_queue[port].push_back(stimulus.random_pair(128 * focus_bank, 128 * focus_bank));
          end else if (crowd_on && pair_queue[port].size() == 0 && pair_ready[port]) begin
            slot_a = 128 * focus_bank + int'($urandom_range(64, 127));
            pair_queue[port].push_back(stimulus.random_pair(slot_a, stimulus.dropped_slot()));
          end
        end
        MODE_DROPPED: begin
          if (port == 3) begin
            if (pair_queue[port].size() < 2)
              pair_queue[port].push_back(stimulus.random_pair(stimulus.dropped_slot(), stimulus.dropped_slot()));
          end else if (pair_queue[port].size() < 2) begin
            pair_queue[port].push_back(stimulus.random_pair(stimulus.bank_slot(focus_bank), stimulus.bank_slot(focus_bank)));
          end
        end
        default: begin
        end
      endcase
    end
    if (pair_mode == MODE_QUARTER && core_cycle % 2 == 0) begin
      pair_queue[quarter_port].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.random_slot()));
      quarter_port = (quarter_port + 1) % 4;
    end

    case (import_mode)
      MODE_FULL: begin
        if (import_queue.size() < 2)
          import_queue.push_back(stimulus.random_import(stimulus.random_slot()));
      end
      MODE_BANK: begin
        if (import_queue.size() < 2)
          import_queue.push_back(stimulus.random_import(stimulus.bank_slot(focus_bank)));
      end
      MODE_ROW_ZERO: begin
        if (import_queue.size() == 0 && import_ready)
          import_queue.push_back(stimulus.random_import(128 * focus_bank));
      end
      MODE_FENCE: begin
        if (crowd_on && import_queue.size() == 0 && import_ready)
          import_queue.push_back(stimulus.random_import(128 * focus_bank + int'($urandom_range(64, 127))));
      end
      default: begin
      end
    endcase

    for (int port = 0; port < 4; port++) begin
      pair_valid[port] = pair_queue[port].size() != 0;
      if (pair_valid[port])
        pair_data[port] = pair_queue[port][0];
    end
    import_valid = import_queue.size() != 0;
    if (import_valid)
      import_data = import_queue[0];

    case (drain_ready_mode)
      READY_LOW:
        drain_ready = 1'b0;
      READY_HIGH:
        drain_ready = 1'b1;
      default: begin
        if (drain_stretch == 0) begin
          drain_ready = $urandom_range(0, 1);
          drain_stretch = $urandom_range(1, 20);
        end
        drain_stretch--;
      end
    endcase
  endtask

  initial begin
    pair_valid = '0;
    for (int port = 0; port < 4; port++)
      pair_data[port] = '0;
    import_valid = 1'b0;
    import_data = '0;
    drain_ready = 1'b0;
    forever begin
      @(core_sample);
      core_monitor();
      @(posedge clk_core);
      #(DRIVE_NS);
      core_drive();
      #(SAMPLE_NS);
      ready_after_drive = {import_ready, pair_ready};
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  // ahb-lite master
  ahb_request_t ahb_requests [$];
  ahb_result_t ahb_results [$];
  bit ahb_locked;
  bit ahb_go;

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = 3'b010;
  endtask

  task automatic ahb_address(input ahb_request_t request);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = request.write;
    ahb_haddr = request.address;
    ahb_hsize = request.size;
  endtask

  task automatic ahb_execute();
    int total;
    int next;
    int finished_count;
    int address_index;
    int data_index;
    int waits;
    bit error_seen;
    bit taken;
    logic ready_now;
    logic response_now;
    logic [31:0] data_now;
    longint edge_cycle;

    total = ahb_requests.size();
    ahb_results.delete();
    for (int index = 0; index < total; index++)
      ahb_results.push_back('{32'd0, ABORTED, 0});
    ahb_phase_cycle.delete();
    for (int index = 0; index < total; index++)
      ahb_phase_cycle.push_back(NEVER);
    @(posedge clk_fabric);
    #(DRIVE_NS);
    if (rst_fabric_n !== 1'b1) begin
      ahb_idle();
      return;
    end
    ahb_address(ahb_requests[0]);
    address_index = 0;
    next = 1;
    finished_count = 0;
    data_index = -1;
    waits = 0;
    error_seen = 1'b0;

    while (finished_count < total) begin
      @(fabric_sample);
      if (rst_fabric_n !== 1'b1) begin
        if (data_index >= 0)
          flags_observe(data_index);
        ahb_idle();
        return;
      end
      ready_now = ahb_hreadyout;
      response_now = ahb_hresp;
      data_now = ahb_hrdata;
      if (checks_on && ($isunknown(ready_now) || $isunknown(response_now)))
        fail($sformatf("hreadyout %b hresp %b unknown", ready_now, response_now));
      if (data_index >= 0) begin
        if (ready_now) begin
          if (response_now && !error_seen)
            fail($sformatf("ERROR to 0x%03h without its first cycle", ahb_requests[data_index].address));
          if (!response_now && error_seen)
            fail($sformatf("ERROR first cycle to 0x%03h ended with OKAY", ahb_requests[data_index].address));
          ahb_results[data_index].data = data_now;
          ahb_results[data_index].response = response_now ? ERROR : OKAY;
          ahb_results[data_index].waits = waits;
          finished_count++;
          flags_observe(data_index);
          data_index = -1;
        end else begin
          if (error_seen)
            fail($sformatf("ERROR to 0x%03h longer than two cycles", ahb_requests[data_index].address));
          error_seen = response_now;
          waits++;
          if (waits > 100)
            fail($sformatf("transfer to 0x%03h does not end", ahb_requests[data_index].address));
        end
      end else if (checks_on && response_now) begin
        fail("hresp high outside a data phase");
      end
      taken = address_index >= 0 && ready_now;

      @(posedge clk_fabric);
      edge_cycle = core_cycle;
      #(DRIVE_NS);
      if (taken) begin
        data_index = address_index;
        ahb_phase_cycle[data_index] = edge_cycle;
        address_index = -1;
        waits = 0;
        error_seen = 1'b0;
        ahb_hwdata = ahb_requests[data_index].data;
        ->ahb_taken;
        if (next < total) begin
          ahb_address(ahb_requests[next]);
          address_index = next;
          next++;
        end else begin
          ahb_idle();
        end
      end
    end
    ahb_idle();
  endtask

  // One process runs every transfer. The simulator inlines a task at each call,
  // and the master loop is too long to copy into every register access.
  initial begin
    ahb_go = 1'b0;
    forever begin
      wait (ahb_go);
      ahb_execute();
      ahb_go = 1'b0;
    end
  end

  task automatic ahb_lock();
    while (ahb_locked)
      @(posedge clk_fabric);
    ahb_locked = 1'b1;
  endtask

  task automatic ahb_run();
    ahb_go = 1'b1;
    wait (!ahb_go);
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output int response,
                              output int waits);
    ahb_lock();
    ahb_requests.delete();
    ahb_requests.push_back('{write, address, data, size});
    ahb_run();
    read_data = ahb_results[0].data;
    response = ahb_results[0].response;
    waits = ahb_results[0].waits;
    ahb_locked = 1'b0;
  endtask

  task automatic check_okay(input logic [11:0] address, input int response, input int waits, input string what);
    if (response != OKAY)
      fail($sformatf("%s 0x%03h ended with %0s", what, address, response == ERROR ? "ERROR" : "abort"));
    if (fabric_register(address) && waits != 0)
      fail($sformatf("%s 0x%03h took %0d wait states, expected none", what, address, waits));
    if (core_register(address) && (waits < 4 || waits > 12))
      fail($sformatf("%s 0x%03h took %0d wait states, expected 4 to 12", what, address, waits));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int response;
    int waits;
    ahb_transfer(1'b0, address, 32'd0, 3'b010, data, response, waits);
    check_okay(address, response, waits, "read");
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int response;
    int waits;
    ahb_transfer(1'b1, address, data, 3'b010, unused, response, waits);
    check_okay(address, response, waits, "write");
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input string what);
    logic [31:0] data;
    int response;
    int waits;
    ahb_transfer(write, address, 32'hffff_ffff, size, data, response, waits);
    if (response != ERROR)
      fail($sformatf("%s 0x%03h size %0d gave %0s, expected ERROR", what, address, size,
                     response == OKAY ? "OKAY" : "abort"));
  endtask

  // address phases that must not be taken: hready low, then BUSY, then IDLE
  task automatic untaken_phases(input logic [11:0] address);
    ahb_lock();
    @(posedge clk_fabric);
    #(DRIVE_NS);
    ahb_hready_low = 1'b1;
    ahb_address('{1'b1, address, 32'h0, 3'b010});
    @(posedge clk_fabric);
    #(DRIVE_NS);
    ahb_hwdata = 32'h55;
    ahb_hready_low = 1'b0;
    ahb_htrans = 2'b01;
    @(posedge clk_fabric);
    #(DRIVE_NS);
    ahb_htrans = 2'b00;
    @(posedge clk_fabric);
    #(DRIVE_NS);
    ahb_idle();
    ahb_locked = 1'b0;
  endtask

  // configuration and status
  task automatic wait_config();
    logic [31:0] data;
    for (int attempt = 0; attempt < 400; attempt++) begin
      reg_read(ADDR_STATUS_F, data);
      if (data[1:0] == 2'b00) begin
        model.take_config();
        return;
      end
    end
    fail($sformatf("STATUS_F stays %h", data));
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int attempts, input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      reg_read(ADDR_STATUS, data);
      if (data[bit_index] == value)
        return;
    end
    fail($sformatf("%s: STATUS stays %h", what, data));
  endtask

  task automatic write_ctrl(input bit port_en);
    if (port_en) begin
      software_port_en = 1'b1;
      fabric_closed = 1'b0;
      reg_write(ADDR_CTRL, 32'd1);
    end else begin
      reg_write(ADDR_CTRL, 32'd0);
      close_grace_until = core_cycle + 8;
      software_port_en = 1'b0;
    end
    model.take_config();
  endtask

  task automatic write_scale(input logic [11:0] address, input int scale);
    if (address == ADDR_FORCE_SCALE)
      model.write_force_scale(8'(scale));
    else
      model.write_energy_scale(8'(scale));
    reg_write(address, 32'(scale) & 32'hff);
  endtask

  // Scales change only while the ports are closed and the block is quiet,
  // because the model applies the scale held at acceptance.
  task automatic configure(input int force_scale, input int energy_scale, input bit port_en);
    write_scale(ADDR_FORCE_SCALE, force_scale);
    write_scale(ADDR_ENERGY_SCALE, energy_scale);
    write_ctrl(port_en);
    wait_config();
    if (port_en)
      wait_status(STATUS_PORTS_OPEN, 1'b1, 50, "ports open");
  endtask

  task automatic wait_sources_empty(input int limit);
    for (int cycle = 0; cycle < limit; cycle++) begin
      if (import_queue.size() == 0 && pair_queue[0].size() == 0 && pair_queue[1].size() == 0 &&
          pair_queue[2].size() == 0 && pair_queue[3].size() == 0)
        return;
      @(posedge clk_core);
    end
    fail("offered pairs are not taken");
  endtask

  task automatic stop_traffic();
    pair_mode = MODE_OFF;
    import_mode = MODE_OFF;
    wait_sources_empty(20000);
  endtask

  task automatic close_ports();
    write_ctrl(1'b0);
    wait_status(STATUS_QUIET, 1'b1, 100, "quiet after closing");
  endtask

  // drains
  task automatic start_drain();
    model.open_window();
    drains_pending++;
    reg_write(ADDR_COMMAND, 32'd1);
  endtask

  task automatic wait_drains(input int count);
    for (int cycle = 0; cycle < 400000; cycle++) begin
      if (drains_done >= count)
        return;
      @(posedge clk_core);
    end
    fail($sformatf("drain %0d does not end, %0d atoms of it taken", count, drain_index));
  endtask

  task automatic full_drain();
    int target;
    target = drains_done + 1;
    start_drain();
    wait_drains(target);
    wait_status(STATUS_DRAIN_BUSY, 1'b0, 2, "DRAIN_BUSY after the last atom");
  endtask

  task automatic check_balance(input string what);
    string message;
    int count;
    count = model.unbalanced_slots(message);
    if (count != 0)
      fail($sformatf("%s: %0d sums not conserved, first %s", what, count, message));
  endtask

  // Both halves of every pair go to one bank, half A to its row 0, so the
  // bank builds a backlog that it retires at one update a cycle.
  task automatic start_flood(input int bank, input bit with_import);
    focus_bank = bank;
    flood_updates = bank_updates[bank];
    flood_cycle = core_cycle;
    pair_mode = MODE_ROW_ZERO;
    import_mode = with_import ? MODE_ROW_ZERO : MODE_OFF;
  endtask

  // updates since the flood began that the bank cannot have added yet
  task automatic check_backlog(input string what);
    longint backlog;
    backlog = bank_updates[focus_bank] - flood_updates - (core_cycle - flood_cycle);
    $display("INFO %s with at least %0d updates to bank %0d not yet added", what, backlog, focus_bank);
    if (backlog <= 0)
      fail({what, ": the flood built no backlog"});
  endtask

  task automatic check_counters(input string what);
    reg_expect(ADDR_PAIR_COUNT, 32'hffff_ffff, model.pair_count, {what, " PAIR_COUNT"});
    reg_expect(ADDR_IMPORT_COUNT, 32'hffff_ffff, model.import_count, {what, " IMPORT_COUNT"});
    reg_expect(ADDR_DROP_COUNT, 32'hffff_ffff, model.drop_count, {what, " DROP_COUNT"});
    reg_expect(ADDR_DRAIN_COUNT, 32'hffff_ffff, model.drain_count, {what, " DRAIN_COUNT"});
    reg_expect(ADDR_RANGE_FLAGS, 32'hffff_ffff, model.range_flags, {what, " RANGE_FLAGS"});
    reg_expect(ADDR_DROP_FLAGS, 32'h1f, model.drop_flags, {what, " DROP_FLAGS"});
    reg_expect(ADDR_STATUS, 32'h300, model.status_faults(), {what, " STATUS fault bits"});
  endtask

  task automatic clear_flags();
    reg_write(ADDR_RANGE_FLAGS, 32'hffff_ffff);
    reg_write(ADDR_DROP_FLAGS, 32'h1f);
    model.range_flags = '0;
    model.drop_flags = '0;
  endtask

  task automatic print_window(input longint updates, input longint cycles, input realtime start_time,
                              input realtime end_time);
    $display("FIGURE updates_per_bank_cycle %0.4f", real'(updates) / (real'(num_banks) * real'(cycles)));
    $display("FIGURE window_start_ns %0.3f", start_time);
    $display("FIGURE window_end_ns %0.3f", end_time);
  endtask

  task automatic measure_window(input int cycles);
    longint updates_before;
    longint cycle_before;
    realtime start_time;
    @(posedge clk_core);
    #(DRIVE_NS + SAMPLE_NS);
    updates_before = halves_accepted + imports_accepted;
    cycle_before = core_cycle;
    start_time = $realtime;
    core_cycles(cycles);
    #(DRIVE_NS + SAMPLE_NS);
    print_window(halves_accepted + imports_accepted - updates_before, core_cycle - cycle_before, start_time,
                 $realtime);
  endtask

  // resets
  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    core_reset_event = 1'b1;
    close_grace_until = 0;
    drains_pending = 0;
    drain_index = 0;
    drain_hold = 1'b0;
    model.core_reset();
    flags_reset();
    // ready and drain_valid fall through the synchronizer's clear and the reset tree,
    // which takes up to 0.5 ns, so the monitor judges them from then on
    core_reset_fall = $realtime;
  endtask

  task automatic release_core_reset();
    rst_core_n = 1'b1;
    core_release_cycle = core_cycle + 1;
  endtask

  task automatic assert_fabric_reset();
    rst_fabric_n = 1'b0;
    model.fabric_reset();
    close_grace_until = core_cycle + 4;
    software_port_en = 1'b0;
    fabric_closed = 1'b1;
  endtask

  task automatic random_core_phase();
    @(posedge clk_core);
    #(real'($urandom_range(40, int'(period_ns * 1000.0) - 40)) / 1000.0);
  endtask

  task automatic pulse_core_reset();
    random_core_phase();
    assert_core_reset();
    core_cycles(8);
    #(real'($urandom_range(40, int'(period_ns * 1000.0) - 40)) / 1000.0);
    release_core_reset();
  endtask

  task automatic pulse_fabric_reset();
    @(posedge clk_fabric);
    #(real'($urandom_range(40, 1960)) / 1000.0);
    assert_fabric_reset();
    fabric_cycles(4);
    #(real'($urandom_range(40, 1960)) / 1000.0);
    rst_fabric_n = 1'b1;
  endtask

  // after the pin rises, logic leaves reset at the second or third edge
  task automatic wait_fabric_release();
    fabric_cycles(3);
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    for (int attempt = 0; attempt < 400; attempt++) begin
      reg_read(ADDR_STATUS_F, data);
      if (!data[0])
        return;
    end
    fail("CORE_BUSY stays high");
  endtask

  task automatic initial_reset();
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    core_cycles(16);
    fabric_cycles(2);
    #(0.1);
    rst_fabric_n = 1'b1;
    core_cycles(3);
    #(0.1);
    release_core_reset();
    wait_fabric_release();
    checks_on = 1'b1;
  endtask

  // sustained load with the drain streaming
  task automatic run_sustained();
    int first_drain;
    configure(24, 20, 1'b1);
    pair_mode = MODE_FULL;
    import_mode = MODE_FULL;
    drain_ready_mode = READY_HIGH;

    drain_loop_done = 1'b0;
    fork
      begin
        while (pair_mode == MODE_FULL)
          full_drain();
        drain_loop_done = 1'b1;
      end
    join_none

    core_cycles(300);
    measure_window(2000);
    $display("INFO drains completed in the window run %0d", drains_done);
    stop_traffic();
    wait (drain_loop_done);
    first_drain = drains_done;
    close_ports();
    full_drain();
    check_balance("after the final drain");
    check_counters("after the sustained load");
    reg_expect(ADDR_STATUS, 32'h30, 32'h0, "no refused command");
    $display("INFO pairs %0d %0d %0d %0d imports %0d atoms %0d loosely checked %0d", pairs_accepted[0],
             pairs_accepted[1], pairs_accepted[2], pairs_accepted[3], imports_accepted, atoms_taken,
             model.loose_atoms);
    if (first_drain < 2)
      fail("fewer than two drains ran during the sustained load");
  endtask

  task automatic run_quarter();
    configure(24, 20, 1'b1);
    pair_mode = MODE_QUARTER;
    core_cycles(100);
    measure_window(2000);
    stop_traffic();
    close_ports();
    full_drain();
    check_balance("after the final drain");
    check_counters("after the quarter load");
  endtask

  task automatic run_idle();
    configure(24, 20, 1'b1);
    drain_ready_mode = READY_HIGH;
    core_cycles(50);
    measure_window(2000);
    pair_queue[1].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.random_slot()));
    import_queue.push_back(stimulus.random_import(stimulus.random_slot()));
    wait_sources_empty(100);
    close_ports();
    full_drain();
    check_balance("after idle");
    check_counters("after idle");
  endtask

  // conversion
  task automatic convert_phase(input int force_scale, input int energy_scale, input int count);
    int slot_a;
    int slot_b;
    configure(force_scale, energy_scale, 1'b1);
    for (int index = 0; index < count; index++) begin
      slot_a = stimulus.random_slot();
      slot_b = stimulus.random_slot();
      if (index < 16 + FIXED_VALUES) begin
        // every directed value in every component once per phase
        pair_queue[index % 4].push_back(make_pair(slot_a, slot_b,
          index < 16 ? stimulus.edge_value(force_scale, index) : stimulus.fixed_value(index - 16),
          index < 16 ? stimulus.edge_value(force_scale, 15 - index) : stimulus.fixed_value(FIXED_VALUES - 1 - (index - 16)),
          stimulus.convert_value(force_scale),
          index < 16 ? stimulus.edge_value(energy_scale - 1, index) : stimulus.fixed_value(index - 16)));
      end else begin
        pair_queue[index % 4].push_back(make_pair(slot_a, slot_b, stimulus.convert_value(force_scale),
                                                  stimulus.convert_value(force_scale), stimulus.convert_value(force_scale),
                                                  stimulus.convert_value(energy_scale - 1)));
      end
    end
    wait_sources_empty(5000);
    close_ports();
    check_counters($sformatf("scales %0d %0d", force_scale, energy_scale));
    clear_flags();
    reg_expect(ADDR_RANGE_FLAGS, 32'hffff_ffff, 32'h0, "RANGE_FLAGS after W1C");
    reg_expect(ADDR_STATUS, 32'h300, model.status_faults(), "RANGE_ANY after W1C");
    full_drain();
  endtask

  task automatic run_convert();
    int scales [6] = '{-128, -1, 0, 1, 63, 127};
    drain_ready_mode = READY_HIGH;
    for (int index = 0; index < 6; index++)
      convert_phase(scales[index], scales[index], 64);
    convert_phase(63, -128, 48);
    convert_phase(-128, 127, 48);
    convert_phase(int'($urandom_range(0, 255)) - 128, int'($urandom_range(0, 255)) - 128, 48);
    single_flags();
    check_balance("after the conversions");
  endtask

  // Each flag alone, from a pair with both halves in one bank and one component out of
  // range, or from a transfer with a dropped slot. STATUS is read a few cycles after the
  // transfer, while the short bound may apply, and the flags once they have settled.
  task automatic single_flags();
    logic [31:0] fields [4];
    logic [31:0] data;
    logic [31:0] expected_range;
    logic [31:0] expected_drop;
    logic [31:0] flag;
    logic [11:0] address;
    int bank;
    int lane;
    int port;

    configure(24, 20, 1'b1);
    clear_flags();
    for (int index = 0; index < 4 * num_banks + 5; index++) begin
      core_cycles(RANGE_DUE);
      expected_range = '0;
      expected_drop = '0;
      if (index < 4 * num_banks) begin
        bank = index / 4;
        lane = index % 4;
        for (int field = 0; field < 4; field++)
          fields[field] = stimulus.random_force();
        case (index % 3)
          0: fields[lane] = 32'h7f80_0000;
          1: fields[lane] = 32'hffc0_0000;
          default: fields[lane] = stimulus.edge_value(lane == 3 ? 19 : 24, 11);
        endcase
        pair_queue[index % 4].push_back(make_pair(stimulus.bank_slot(bank), stimulus.bank_slot(bank), fields[0],
                                                  fields[1], fields[2], fields[3]));
        expected_range[index] = 1'b1;
      end else begin
        port = index - 4 * num_banks;
        if (port < 4)
          pair_queue[port].push_back(stimulus.random_pair(stimulus.dropped_slot(), stimulus.random_slot()));
        else
          import_queue.push_back(stimulus.random_import(stimulus.dropped_slot()));
        expected_drop[port] = 1'b1;
      end
      core_cycles(index % 8);
      reg_read(ADDR_STATUS, data);
      wait_sources_empty(100);
      core_cycles(RANGE_DUE);
      reg_expect(ADDR_RANGE_FLAGS, 32'hffff_ffff, expected_range, $sformatf("flag %0d alone", index));
      reg_expect(ADDR_DROP_FLAGS, 32'h1f, expected_drop, $sformatf("flag %0d alone", index));
      reg_expect(ADDR_STATUS, 32'h300, model.status_faults(), $sformatf("fault bits with flag %0d alone", index));

      // a W1C of every other bit keeps the flag, its own clears it
      address = expected_range != 0 ? ADDR_RANGE_FLAGS : ADDR_DROP_FLAGS;
      flag = expected_range | expected_drop;
      reg_write(address, ~flag);
      reg_expect(address, 32'hffff_ffff, flag, $sformatf("flag %0d after a W1C of every other bit", index));
      reg_write(address, flag);
      model.range_flags = '0;
      model.drop_flags = '0;
      reg_expect(address, 32'hffff_ffff, 32'h0, $sformatf("flag %0d after its own W1C", index));
      reg_expect(ADDR_STATUS, 32'h300, 32'h0, $sformatf("fault bits after the W1C of flag %0d", index));
    end
    close_ports();
    check_counters("after each flag alone");
    full_drain();
  endtask

  // directed cases
  task automatic run_directed();
    int slot;
    int other;
    int port3_before;
    longint cycle_before;
    longint accept_cycle;
    longint first_atom_cycle;
    longint command_cycle;
    longint drains_before;
    int target;

    configure(16, 16, 1'b1);
    drain_ready_mode = READY_HIGH;

    // single pairs after a long idle
    for (int port = 0; port < 4; port++) begin
      core_cycles(600);
      pair_queue[port].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.random_slot()));
      wait_sources_empty(100);
    end
    core_cycles(600);
    import_queue.push_back(stimulus.random_import(stimulus.random_slot()));
    wait_sources_empty(100);
    full_drain();

    // one bank hammered by every source, queues full and credits at zero
    for (int bank = 0; bank < num_banks; bank += num_banks - 1) begin
      focus_bank = bank;
      pair_mode = MODE_BANK;
      import_mode = MODE_BANK;
      core_cycles(800);
      stop_traffic();
    end
    full_drain();

    // A drain command while bank 0 still works off a backlog. Traffic stops as
    // the command's address phase is taken, which is before the core can see
    // it, and slot 0, the first atom, must hold every update accepted earlier.
    start_flood(0, 1'b1);
    core_cycles(100);
    target = drains_done + 1;
    fork
      reg_write(ADDR_COMMAND, 32'd1);
      begin
        @(ahb_taken);
        pair_mode = MODE_OFF;
        import_mode = MODE_OFF;
        model.open_window();
        drains_pending++;
        check_backlog("drain command");
      end
    join
    wait_drains(target);
    wait_sources_empty(100);

    // the same slot back to back, and rows close together
    slot = stimulus.bank_slot(int'($urandom_range(0, num_banks - 1)));
    other = (slot & ~127) | ((slot + 1) & 127);
    for (int index = 0; index < 24; index++)
      pair_queue[index % 4].push_back(stimulus.random_pair(slot, slot + 0));
    for (int index = 0; index < 40; index++)
      pair_queue[0].push_back(stimulus.random_pair($urandom_range(0, 1) ? slot : other, $urandom_range(0, 1) ? slot : other));
    for (int index = 0; index < 8; index++)
      import_queue.push_back(stimulus.random_import(slot));
    wait_sources_empty(2000);

    // slot_a equal to slot_b, and an import to the same slot
    for (int index = 0; index < 12; index++) begin
      slot = stimulus.random_slot();
      pair_queue[index % 4].push_back(stimulus.random_pair(slot, slot));
      import_queue.push_back(stimulus.random_import(slot));
    end
    wait_sources_empty(2000);
    full_drain();

    // dropped updates
    clear_flags();
    for (int port = 0; port < 4; port++) begin
      pair_queue[port].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.dropped_slot()));
      pair_queue[port].push_back(stimulus.random_pair(stimulus.dropped_slot(), stimulus.random_slot()));
    end
    pair_queue[2].push_back(stimulus.random_pair(stimulus.dropped_slot(), stimulus.dropped_slot()));
    pair_queue[1].push_back(stimulus.random_pair(1023, 128 * num_banks));
    import_queue.push_back(stimulus.random_import(stimulus.dropped_slot()));
    import_queue.push_back(stimulus.random_import(stimulus.random_slot()));
    wait_sources_empty(1000);
    close_ports();
    check_counters("after dropped updates");
    write_ctrl(1'b1);
    wait_status(STATUS_PORTS_OPEN, 1'b1, 50, "ports reopen");

    // dropped updates never wait for a bank
    focus_bank = 0;
    pair_mode = MODE_DROPPED;
    core_cycles(200);
    port3_before = pairs_accepted[3];
    cycle_before = core_cycle;
    core_cycles(400);
    if ((pairs_accepted[3] - port3_before) * 10 < (core_cycle - cycle_before) * 9)
      fail($sformatf("port 3 with dropped slots took %0d pairs in %0d cycles", pairs_accepted[3] - port3_before,
                     core_cycle - cycle_before));
    stop_traffic();
    full_drain();

    // A pair accepted as a drain starts is in it. Its write takes at most 12
    // cycles, and the fence, drain issue, bank read and output buffer at most
    // 16 more, so the first atom follows the later of the write and the
    // command's completion by 28 cycles or fewer.
    pair_queue[2].push_back(stimulus.random_pair(0, 128 * num_banks - 1));
    wait_sources_empty(100);
    accept_cycle = core_cycle;
    drains_before = atoms_taken;
    model.open_window();
    drains_pending++;
    fork
      begin
        reg_write(ADDR_COMMAND, 32'd1);
        command_cycle = core_cycle;
      end
      begin
        while (atoms_taken == drains_before)
          @(posedge clk_core);
        first_atom_cycle = core_cycle;
      end
    join
    wait_drains(drains_done + 1);
    $display("INFO first atom %0d cycles after the pair, %0d after the command", first_atom_cycle - accept_cycle,
             first_atom_cycle - command_cycle);
    if (first_atom_cycle > (accept_cycle + 12 > command_cycle ? accept_cycle + 12 : command_cycle) + 16)
      fail($sformatf("first atom %0d cycles after the pair and %0d after the command",
                     first_atom_cycle - accept_cycle, first_atom_cycle - command_cycle));

    close_ports();
    check_balance("after the directed cases");
    check_counters("after the directed cases");
    fault_bits_under_traffic();
  endtask

  // Transfers that raise a flag among random traffic, with STATUS read back to back.
  // A flag is cleared only once it is older than the range bound, so the W1C is sure
  // to take it.
  task automatic fault_bits_under_traffic();
    logic [31:0] fields [4];
    logic [31:0] data;
    longint target;
    int port;

    configure(24, 20, 1'b1);
    pair_mode = MODE_FULL;
    import_mode = MODE_FULL;
    for (int trial = 0; trial < 15; trial++) begin
      reg_read(ADDR_STATUS, data);
      port = trial % 5;
      if (port == 4) begin
        import_queue.push_back(stimulus.random_import(stimulus.dropped_slot()));
        target = imports_accepted + import_queue.size();
      end else begin
        for (int field = 0; field < 4; field++)
          fields[field] = stimulus.random_force();
        if (trial % 2 == 0)
          fields[trial % 4] = 32'h7f80_0000;
        pair_queue[port].push_back(make_pair(stimulus.random_slot(),
                                             trial % 2 == 0 ? stimulus.random_slot() : stimulus.dropped_slot(),
                                             fields[0], fields[1], fields[2], fields[3]));
        target = pairs_accepted[port] + pair_queue[port].size();
      end
      while ((port == 4 ? imports_accepted : pairs_accepted[port]) < target)
        reg_read(ADDR_STATUS, data);
      repeat (8)
        reg_read(ADDR_STATUS, data);
      clear_flags();
    end
    stop_traffic();
    close_ports();
    full_drain();
    check_balance("after flags raised under traffic");
    check_counters("after flags raised under traffic");
  endtask

  // A missing fence count shows only when its source is the last one still queued
  // at the drain's first read. One port streams to row 0, which is read first, while
  // the other sources crowd rows 64 and up, pause while the command crosses and crowd
  // again after the snapshot. The crossing's phase moves the snapshot by a cycle or
  // two, so each case runs with two resume points.
  task automatic last_source_drain(input int port, input int bank, input int resume);
    int target;

    focus_bank = bank;
    stream_port = port;
    stream_on = 1'b1;
    crowd_on = 1'b1;
    pair_mode = MODE_FENCE;
    import_mode = MODE_FENCE;
    core_cycles(40);

    @(posedge clk_fabric);
    crowd_on = 1'b0;
    fabric_cycles(2);
    target = drains_done + 1;
    fork
      reg_write(ADDR_COMMAND, 32'd1);
      begin
        @(ahb_taken);
        stream_on = 1'b0;
        model.open_window();
        drains_pending++;
        @(posedge clk_fabric);
        core_cycles(resume);
        crowd_on = 1'b1;
        core_cycles(60);
        crowd_on = 1'b0;
      end
    join

    wait_drains(target);
    pair_mode = MODE_OFF;
    import_mode = MODE_OFF;
    wait_sources_empty(100);
  endtask

  // drain port
  task automatic run_drain();
    int target;
    logic [31:0] data;

    configure(20, 20, 1'b1);
    drain_ready_mode = READY_RANDOM;
    pair_mode = MODE_FULL;
    import_mode = MODE_FULL;
    core_cycles(600);
    stop_traffic();
    full_drain();
    check_balance("after a drain with drain_ready stretches");

    // traffic during a drain, then a second drain
    pair_mode = MODE_FULL;
    import_mode = MODE_FULL;
    core_cycles(300);
    target = drains_done + 1;
    start_drain();
    reg_expect(ADDR_STATUS, 32'h2, 32'h2, "DRAIN_BUSY during a drain");
    wait (drain_index > 200);
    reg_write(ADDR_COMMAND, 32'd1);
    reg_expect(ADDR_STATUS, 32'h20, 32'h20, "DRAIN_REFUSED during a drain");
    reg_write(ADDR_STATUS, 32'h10);
    reg_expect(ADDR_STATUS, 32'h20, 32'h20, "DRAIN_REFUSED kept by a write of 0");
    reg_write(ADDR_STATUS, 32'h20);
    reg_expect(ADDR_STATUS, 32'h20, 32'h0, "DRAIN_REFUSED cleared by W1C");
    wait_drains(target);
    stop_traffic();
    drain_ready_mode = READY_HIGH;
    full_drain();
    check_balance("across two drains");
    close_ports();
    check_counters("after the drains");

    // a long stall on the drain port
    configure(20, 20, 1'b1);
    for (int index = 0; index < 64; index++)
      pair_queue[index % 4].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.random_slot()));
    wait_sources_empty(1000);
    drain_ready_mode = READY_LOW;
    target = drains_done + 1;
    start_drain();
    core_cycles(400);
    drain_ready_mode = READY_RANDOM;
    wait_drains(target);
    check_balance("after a long stall");
    reg_read(ADDR_DRAIN_COUNT, data);
    if (data !== model.drain_count)
      fail($sformatf("DRAIN_COUNT %0d, expected %0d", data, model.drain_count));

    // each pair port last at each bank
    drain_ready_mode = READY_HIGH;
    for (int port = 0; port < 4; port++)
      for (int bank = 0; bank < num_banks; bank++)
        for (int resume = 4; resume <= 6; resume += 2)
          last_source_drain(port, bank, resume);
    full_drain();
    check_balance("after the drains with one source last");
  endtask

  // register slave
  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] value;
    int response;
    int waits;
    logic [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01c, 12'h034, 12'h03c, 12'h050, 12'h400, 12'hffc};
    logic [11:0] core_addresses [6] = '{ADDR_STATUS, ADDR_RANGE_FLAGS, ADDR_DROP_FLAGS, ADDR_BIST_FAIL_MAP,
                                        ADDR_PAIR_COUNT, ADDR_DRAIN_COUNT};

    // reset values
    reg_expect(ADDR_ID, 32'hffff_ffff, model.id_value(), "ID");
    reg_expect(ADDR_CTRL, 32'h1, 32'h0, "CTRL reset");
    reg_expect(ADDR_FORCE_SCALE, 32'hff, 32'h0, "FORCE_SCALE reset");
    reg_expect(ADDR_ENERGY_SCALE, 32'hff, 32'h0, "ENERGY_SCALE reset");
    reg_expect(ADDR_STATUS_F, 32'h3, 32'h0, "STATUS_F after the clear");
    reg_expect(ADDR_COMMAND, 32'hffff_ffff, 32'h0, "COMMAND reads 0");
    reg_expect(ADDR_STATUS, 32'hffff_ff3f, 32'h08 | model.status_faults(), "STATUS after reset");
    for (int index = 0; index < 6; index++)
      if (core_addresses[index] != ADDR_STATUS)
        reg_expect(core_addresses[index], 32'hffff_ffff, 32'h0, "core register reset");
    reg_expect(ADDR_IMPORT_COUNT, 32'hffff_ffff, 32'h0, "IMPORT_COUNT reset");
    reg_expect(ADDR_DROP_COUNT, 32'hffff_ffff, 32'h0, "DROP_COUNT reset");

    // read and write
    for (int index = 0; index < 8; index++) begin
      value = $urandom;
      model.write_force_scale(value[7:0]);
      reg_write(ADDR_FORCE_SCALE, value);
      reg_expect(ADDR_FORCE_SCALE, 32'hff, value, "FORCE_SCALE");
      model.write_energy_scale(~value[7:0]);
      reg_write(ADDR_ENERGY_SCALE, ~value);
      reg_expect(ADDR_ENERGY_SCALE, 32'hff, ~value, "ENERGY_SCALE");
      reg_write(ADDR_CTRL, value & 32'hffff_fffe);
      reg_expect(ADDR_CTRL, 32'h1, 32'h0, "CTRL");
    end
    reg_expect(ADDR_STATUS, 32'h1, 32'h0, "ports closed with PORT_EN 0");

    // read-only and unmapped
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_expect(ADDR_ID, 32'hffff_ffff, model.id_value(), "ID after a write");
    reg_write(ADDR_STATUS_F, 32'hffff_ffff);
    reg_write(ADDR_BIST_FAIL_MAP, 32'hffff_ffff);
    reg_expect(ADDR_BIST_FAIL_MAP, 32'hffff_ffff, 32'h0, "BIST_FAIL_MAP after a write");
    reg_write(ADDR_STATUS, 32'hffff_ffcf);
    reg_expect(ADDR_STATUS, 32'hffff_ffff,
               32'h08 | (32'(test_bist_done) << 6) | (32'(test_bist_fail) << 7) | model.status_faults(),
               "STATUS after a write to read-only bits");
    for (int index = 0; index < 8; index++) begin
      ahb_transfer(1'b1, unmapped[index], 32'hffff_ffff, 3'b010, data, response, waits);
      if (response != OKAY)
        fail($sformatf("write to unmapped 0x%03h not OKAY", unmapped[index]));
      ahb_transfer(1'b0, unmapped[index], 32'h0, 3'b010, data, response, waits);
      if (response != OKAY || data !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h gave %h response %0d", unmapped[index], data, response));
    end

    // sub-word and unaligned transfers
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(1'b1, ADDR_FORCE_SCALE, 3'(size), "sized write");
      expect_error(1'b0, ADDR_PAIR_COUNT, 3'(size), "sized read");
    end
    expect_error(1'b1, ADDR_CTRL + 12'd1, 3'b010, "unaligned write");
    expect_error(1'b1, ADDR_ENERGY_SCALE + 12'd2, 3'b010, "unaligned write");
    expect_error(1'b0, ADDR_STATUS + 12'd3, 3'b010, "unaligned read");
    expect_error(1'b1, ADDR_COMMAND + 12'd1, 3'b010, "unaligned command");
    expect_error(1'b1, ADDR_ID + 12'd2, 3'b001, "halfword write");
    reg_expect(ADDR_FORCE_SCALE, 32'hff, value, "FORCE_SCALE after refused writes");
    reg_expect(ADDR_CTRL, 32'h1, 32'h0, "CTRL after refused writes");
    reg_expect(ADDR_STATUS, 32'h3, 32'h0, "no drain from a refused command");

    // back to back, mixing both domains
    model.write_force_scale(8'h11);
    model.write_energy_scale(8'h22);
    ahb_lock();
    ahb_requests.delete();
    ahb_requests.push_back('{1'b1, ADDR_FORCE_SCALE, 32'h0000_0011, 3'b010});
    ahb_requests.push_back('{1'b0, ADDR_STATUS_F, 32'h0, 3'b010});
    ahb_requests.push_back('{1'b0, ADDR_FORCE_SCALE, 32'h0, 3'b010});
    ahb_requests.push_back('{1'b0, ADDR_PAIR_COUNT, 32'h0, 3'b010});
    ahb_requests.push_back('{1'b1, ADDR_ENERGY_SCALE, 32'h0000_0022, 3'b010});
    ahb_requests.push_back('{1'b0, ADDR_ID, 32'h0, 3'b010});
    ahb_requests.push_back('{1'b1, ADDR_DROP_COUNT, 32'h0, 3'b010});
    ahb_requests.push_back('{1'b0, ADDR_STATUS, 32'h0, 3'b010});
    ahb_requests.push_back('{1'b0, ADDR_FORCE_SCALE, 32'h0, 3'b001});
    ahb_requests.push_back('{1'b0, ADDR_ENERGY_SCALE, 32'h0, 3'b010});
    ahb_requests.push_back('{1'b0, ADDR_ID, 32'h0, 3'b010});
    ahb_run();
    ahb_locked = 1'b0;
    for (int index = 0; index < 11; index++) begin
      if (index == 8) begin
        if (ahb_results[index].response != ERROR)
          fail("halfword read in a burst not ERROR");
      end else begin
        check_okay(ahb_requests[index].address, ahb_results[index].response, ahb_results[index].waits,
                   $sformatf("back-to-back transfer %0d", index));
      end
    end
    if (ahb_results[1].data[1] !== 1'b1)
      fail("CONFIG_PENDING not set right after a scale write");
    if (ahb_results[2].data[7:0] !== 8'h11 || ahb_results[9].data[7:0] !== 8'h22)
      fail("back-to-back scale writes not read back");
    if (ahb_results[5].data !== model.id_value() || ahb_results[10].data !== ahb_results[5].data)
      fail("back-to-back ID reads wrong");
    if (ahb_results[7].data[3] !== 1'b1)
      fail("STATUS read back to back not QUIET");
    wait_config();

    // a configuration write during a copy is followed by a copy of the newest word
    model.write_force_scale(8'd40);
    model.write_energy_scale(8'd8);
    model.write_force_scale(8'd6);
    ahb_lock();
    ahb_requests.delete();
    ahb_requests.push_back('{1'b1, ADDR_FORCE_SCALE, 32'd40, 3'b010});
    ahb_requests.push_back('{1'b1, ADDR_ENERGY_SCALE, 32'd8, 3'b010});
    ahb_requests.push_back('{1'b1, ADDR_FORCE_SCALE, 32'd6, 3'b010});
    ahb_run();
    ahb_locked = 1'b0;
    wait_config();
    write_ctrl(1'b1);
    wait_config();
    wait_status(STATUS_PORTS_OPEN, 1'b1, 50, "ports open");
    for (int index = 0; index < 16; index++)
      pair_queue[index % 4].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.random_slot()));
    wait_sources_empty(500);
    close_ports();

    // counters cleared by a write, W1C flags
    check_counters("after pairs");
    reg_write(ADDR_PAIR_COUNT, 32'h0);
    model.pair_count = 0;
    reg_expect(ADDR_PAIR_COUNT, 32'hffff_ffff, 32'h0, "PAIR_COUNT after a write");
    write_ctrl(1'b1);
    wait_config();
    pair_queue[0].push_back(stimulus.random_pair(stimulus.dropped_slot(), stimulus.random_slot()));
    pair_queue[3].push_back(make_pair(128 + 3, 5, 32'h7f80_0000, 32'h0, 32'h0, 32'h7fc0_0000));
    import_queue.push_back(stimulus.random_import(stimulus.dropped_slot()));
    import_queue.push_back(stimulus.random_import(stimulus.random_slot()));
    wait_sources_empty(500);
    close_ports();
    check_counters("after drops");
    reg_write(ADDR_DROP_FLAGS, 32'h1);
    model.drop_flags[0] = 1'b0;
    reg_write(ADDR_RANGE_FLAGS, 32'h0000_0010);
    model.range_flags[4] = 1'b0;
    check_counters("after a partial W1C");

    // fault bits ignore writes and fall with the last set flag
    reg_write(ADDR_STATUS, 32'h300);
    reg_expect(ADDR_STATUS, 32'h300, model.status_faults(), "fault bits after a write to STATUS");
    reg_write(ADDR_DROP_FLAGS, model.drop_flags);
    model.drop_flags = '0;
    reg_expect(ADDR_STATUS, 32'h300, model.status_faults(), "DROP_ANY after a W1C of every set drop flag");
    reg_write(ADDR_RANGE_FLAGS, model.range_flags);
    model.range_flags = '0;
    reg_expect(ADDR_STATUS, 32'h300, model.status_faults(), "RANGE_ANY after a W1C of every set range flag");
    reg_write(ADDR_IMPORT_COUNT, 32'hffff_ffff);
    model.import_count = 0;
    reg_write(ADDR_DROP_COUNT, 32'h1);
    model.drop_count = 0;
    check_counters("after counter writes");

    // STATUS W1C bits
    write_ctrl(1'b1);
    wait_config();
    reg_write(ADDR_COMMAND, 32'h2);
    reg_expect(ADDR_STATUS, 32'h10, 32'h10, "BIST_REFUSED with the ports open");
    reg_write(ADDR_STATUS, 32'h20);
    reg_expect(ADDR_STATUS, 32'h10, 32'h10, "BIST_REFUSED kept");
    reg_write(ADDR_STATUS, 32'h10);
    reg_expect(ADDR_STATUS, 32'h30, 32'h0, "BIST_REFUSED cleared");

    // an address phase without hready, or with IDLE or BUSY, is not taken
    untaken_phases(ADDR_FORCE_SCALE);
    reg_expect(ADDR_FORCE_SCALE, 32'hff, 32'h06, "FORCE_SCALE after untaken address phases");

    close_ports();
    full_drain();
    check_balance("after the register checks");
  endtask

  // core reset
  task automatic run_reset_core();
    logic [31:0] data;
    logic [31:0] status_first;
    logic [31:0] status_last;
    int response;
    int waits;
    int okay_count;
    int scale;
    int first_okay;
    logic [31:0] expected;

    configure(5, 7, 1'b1);

    // both fault bits set before the reset, read after the 12 cycles that a
    // pair may take to reach its bank
    pair_queue[2].push_back(make_pair(stimulus.random_slot(), stimulus.dropped_slot(), 32'h7f80_0000, 32'h0, 32'h0, 32'h0));
    wait_sources_empty(100);
    core_cycles(12);
    reg_expect(ADDR_STATUS, 32'h300, model.status_faults(), "fault bits before the core reset");

    drain_ready_mode = READY_RANDOM;
    pair_mode = MODE_FULL;
    import_mode = MODE_FULL;
    core_cycles(200);
    start_drain();
    core_cycles(150);

    // the reset alone in mid-traffic, with the pairs still offered
    fork
      pulse_core_reset();
      begin
        wait (rst_core_n === 1'b0);
        pair_mode = MODE_OFF;
        import_mode = MODE_OFF;
        fabric_cycles(3);
        reg_expect(ADDR_STATUS_F, 32'h1, 32'h1, "CORE_BUSY within 3 fabric cycles");
        expect_error(1'b0, ADDR_STATUS, 3'b010, "core read during reset");
        expect_error(1'b1, ADDR_COMMAND, 3'b010, "drain command during reset");
        reg_expect(ADDR_FORCE_SCALE, 32'hff, 32'd5, "fabric read during reset");
      end
    join

    // accesses during the clear, then the first core access after it
    okay_count = 0;
    for (int attempt = 0; attempt < 200 && okay_count == 0; attempt++) begin
      reg_read(ADDR_STATUS_F, status_first);
      ahb_transfer(1'b0, ADDR_STATUS, 32'h0, 3'b010, data, response, waits);
      reg_read(ADDR_STATUS_F, status_last);
      if (!status_first[0] && response != OKAY)
        fail("core read after CORE_BUSY fell did not end with OKAY");
      if (status_first[0] && status_last[0] && response != ERROR)
        fail("core read during the clear did not end with ERROR");
      if (response == OKAY)
        okay_count++;
    end
    if (okay_count == 0)
      fail("core registers never answer after the reset");

    // The copy after the clear races this read, so PORTS_OPEN and QUIET are
    // left out.
    expected = (32'(test_bist_done) << 6) | (32'(test_bist_fail) << 7) | model.status_faults();
    if ((data & 32'hffff_fff6) !== expected)
      fail($sformatf("first access after the core reset: 0x%03h reads %h, expected %h under mask %h", ADDR_STATUS,
                     data, expected, 32'hffff_fff6));
    reg_expect(ADDR_FORCE_SCALE, 32'hff, 32'd5, "FORCE_SCALE kept");
    reg_expect(ADDR_ENERGY_SCALE, 32'hff, 32'd7, "ENERGY_SCALE kept");
    wait_config();
    wait_status(STATUS_PORTS_OPEN, 1'b1, 50, "ports reopen after the core reset");
    wait_sources_empty(200);
    reg_expect(ADDR_STATUS, 32'h3, 32'h1, "no drain after the refused command");
    for (int index = 0; index < 32; index++)
      pair_queue[index % 4].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.random_slot()));
    wait_sources_empty(500);
    close_ports();
    check_counters("after the core reset");
    full_drain();
    check_balance("after the core reset");

    // Reads of STATUS back to back from the release of a core reset. Each one
    // ends with ERROR until the clear is over, so the first OKAY one is taken
    // within two fabric cycles of the earliest access.
    write_ctrl(1'b1);
    wait_config();
    pair_queue[1].push_back(make_pair(stimulus.dropped_slot(), stimulus.random_slot(), 32'h0, 32'h0, 32'h0, 32'hff80_0000));
    wait_sources_empty(100);
    core_cycles(12);
    reg_expect(ADDR_STATUS, 32'h300, model.status_faults(), "fault bits before the reset under reads");
    pulse_core_reset();
    ahb_lock();
    ahb_requests.delete();
    for (int index = 0; index < 64; index++)
      ahb_requests.push_back('{1'b0, ADDR_STATUS, 32'h0, 3'b010});
    ahb_run();
    ahb_locked = 1'b0;
    first_okay = -1;
    for (int index = 0; index < 64; index++) begin
      if (first_okay < 0 && ahb_results[index].response == OKAY)
        first_okay = index;
      if (first_okay >= 0)
        check_okay(ADDR_STATUS, ahb_results[index].response, ahb_results[index].waits,
                   $sformatf("STATUS read %0d after the clear", index));
    end
    if (first_okay <= 0)
      fail($sformatf("STATUS reads from the release of a core reset: first OKAY at read %0d", first_okay));
    expected = (32'(test_bist_done) << 6) | (32'(test_bist_fail) << 7) | model.status_faults();
    if ((ahb_results[first_okay].data & 32'hffff_fff6) !== expected)
      fail($sformatf("first STATUS read after the clear: 0x%03h reads %h, expected %h under mask %h", ADDR_STATUS,
                     ahb_results[first_okay].data, expected, 32'hffff_fff6));
    $display("INFO first STATUS read answered after the clear is read %0d of 64", first_okay);

    // A core reset in the data phase of a scale write cuts off its copy. The
    // word stays pending through the reset and the clear, and the copy after
    // the clear must carry the newest scales.
    write_ctrl(1'b1);
    wait_config();
    for (int trial = 0; trial < 4; trial++) begin
      scale = int'($urandom_range(2, 30));
      fork
        begin
          if (trial % 2 == 0)
            write_scale(ADDR_FORCE_SCALE, scale);
          else
            write_scale(ADDR_ENERGY_SCALE, scale);
        end
        begin
          @(ahb_taken);
          #(real'($urandom_range(10, 1900)) / 1000.0);
          assert_core_reset();
          core_cycles(8);
          release_core_reset();
        end
      join
      data = 32'h3;
      for (int attempt = 0; attempt < 400 && data[1:0] != 2'b00; attempt++) begin
        reg_read(ADDR_STATUS_F, data);
        if (data[1:0] == 2'b01)
          fail($sformatf("CONFIG_PENDING low during the core reset that cut off copy %0d", trial));
      end
      if (data[1:0] != 2'b00)
        fail($sformatf("STATUS_F stays %h after the copy was cut off", data));
      wait_status(STATUS_PORTS_OPEN, 1'b1, 50, "ports open after a cut-off copy");
      for (int index = 0; index < 16; index++)
        pair_queue[index % 4].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.random_slot()));
      wait_sources_empty(500);
    end
    close_ports();
    check_counters("after cut-off copies");
    full_drain();
    check_balance("after cut-off copies");

    // a core access waiting when the reset starts ends with ERROR
    for (int cycle = 0; cycle < 14; cycle++) begin
      fork
        begin
          ahb_transfer(1'b0, ADDR_DRAIN_COUNT, 32'h0, 3'b010, data, response, waits);
          if (cycle == 0 && response != ERROR)
            fail("core read waiting at the reset did not end with ERROR");
          if (response == ABORTED)
            fail("core read at a core reset was aborted");
        end
        begin
          // in cycle 0 the core cannot have seen the request yet
          @(ahb_taken);
          repeat (cycle) @(posedge clk_fabric);
          #(real'($urandom_range(10, cycle == 0 ? 300 : 1900)) / 1000.0);
          assert_core_reset();
          core_cycles(8);
          release_core_reset();
        end
      join
      wait_core_ready();
    end
    configure(5, 7, 1'b1);
    for (int index = 0; index < 16; index++)
      pair_queue[index % 4].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.random_slot()));
    wait_sources_empty(500);
    close_ports();
    check_counters("after the reset sweep");
    full_drain();
    check_balance("after the reset sweep");
  endtask

  // fabric reset
  task automatic run_reset_fabric();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] all_flags;
    int response;
    int waits;
    int target;

    configure(3, 9, 1'b1);
    drain_ready_mode = READY_RANDOM;
    pair_mode = MODE_FULL;
    import_mode = MODE_FULL;
    core_cycles(200);
    target = drains_done + 1;
    start_drain();
    core_cycles(100);
    pulse_fabric_reset();

    // the first address phase after the release is taken
    fabric_cycles(2);
    #(DRIVE_NS);
    ahb_lock();
    ahb_requests.delete();
    ahb_requests.push_back('{1'b0, ADDR_CTRL, 32'h0, 3'b010});
    ahb_requests.push_back('{1'b0, ADDR_FORCE_SCALE, 32'h0, 3'b010});
    ahb_requests.push_back('{1'b0, ADDR_ENERGY_SCALE, 32'h0, 3'b010});
    ahb_requests.push_back('{1'b0, ADDR_STATUS_F, 32'h0, 3'b010});
    ahb_requests.push_back('{1'b0, ADDR_ID, 32'h0, 3'b010});
    ahb_run();
    ahb_locked = 1'b0;
    for (int index = 0; index < 5; index++)
      check_okay(ahb_requests[index].address, ahb_results[index].response, ahb_results[index].waits,
                 "read after the fabric reset");
    if (ahb_results[0].data[0] !== 1'b0 || ahb_results[1].data[7:0] !== 8'h0 ||
        ahb_results[2].data[7:0] !== 8'h0 || ahb_results[3].data[1:0] !== 2'b00 ||
        ahb_results[4].data !== model.id_value())
      fail("fabric registers not at their reset values after the fabric reset");

    // the core keeps its scales and finishes the drain, the ports stay closed
    pair_mode = MODE_OFF;
    import_mode = MODE_OFF;
    wait_drains(target);
    core_cycles(100);
    reg_expect(ADDR_STATUS, 32'h3, 32'h0, "ports closed after the fabric reset");
    write_scale(ADDR_FORCE_SCALE, 4);
    write_scale(ADDR_ENERGY_SCALE, 9);
    wait_config();
    core_cycles(100);
    reg_expect(ADDR_STATUS, 32'h1, 32'h0, "ports closed after scale writes");
    write_ctrl(1'b1);
    wait_config();
    wait_status(STATUS_PORTS_OPEN, 1'b1, 50, "ports open after PORT_EN");
    wait_sources_empty(500);
    for (int index = 0; index < 32; index++)
      pair_queue[index % 4].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.random_slot()));
    wait_sources_empty(500);
    close_ports();
    check_counters("after the fabric reset");
    full_drain();
    check_balance("after the fabric reset");

    // the reset in each cycle of a core access: old or new flags, never a mix
    all_flags = '0;
    for (int bank = 0; bank < num_banks; bank++)
      all_flags[4 * bank +: 4] = 4'hf;
    for (int cycle = 0; cycle < 14; cycle++) begin
      configure(0, 0, 1'b1);
      for (int bank = 0; bank < num_banks; bank++)
        pair_queue[bank % 4].push_back(make_pair(stimulus.bank_slot(bank), stimulus.dropped_slot(), 32'h7fc0_0000, 32'hff80_0000,
                                                 32'h7f80_0000, 32'hffc0_0001));
      wait_sources_empty(500);
      close_ports();
      reg_expect(ADDR_RANGE_FLAGS, 32'hffff_ffff, all_flags, "every range flag set");
      pattern = $urandom & all_flags;
      fork
        begin
          ahb_transfer(1'b1, ADDR_RANGE_FLAGS, pattern, 3'b010, data, response, waits);
        end
        begin
          @(ahb_taken);
          repeat (cycle) @(posedge clk_fabric);
          #(real'($urandom_range(40, 1900)) / 1000.0);
          assert_fabric_reset();
          fabric_cycles(4);
          rst_fabric_n = 1'b1;
        end
      join
      wait_fabric_release();
      reg_read(ADDR_RANGE_FLAGS, data);
      if (data !== all_flags && data !== (all_flags & ~pattern))
        fail($sformatf("fabric reset in cycle %0d of a W1C left RANGE_FLAGS %h, from %h with pattern %h", cycle,
                       data, all_flags, pattern));
      model.range_flags = data;
      reg_expect(ADDR_STATUS, 32'h300, model.status_faults(), $sformatf("fault bits after the W1C in cycle %0d", cycle));
      model.drop_flags = 5'h0;
      reg_write(ADDR_DROP_FLAGS, 32'h1f);
      reg_write(ADDR_RANGE_FLAGS, 32'hffff_ffff);
      model.range_flags = '0;
    end
    configure(3, 9, 1'b1);
    for (int index = 0; index < 16; index++)
      pair_queue[index % 4].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.random_slot()));
    wait_sources_empty(500);
    close_ports();
    check_counters("after the fabric reset sweep");
    full_drain();
    check_balance("after the fabric reset sweep");
  endtask

  // both resets
  task automatic pulse_both_resets();
    assert_fabric_reset();
    assert_core_reset();
    fork
      begin
        core_cycles(8);
        #(0.05);
        release_core_reset();
      end
      begin
        fabric_cycles(4);
        #(0.05);
        rst_fabric_n = 1'b1;
      end
    join
  endtask

  task automatic check_from_scratch(input string what, input int pairs);
    wait_fabric_release();
    wait_core_ready();
    reg_expect(ADDR_STATUS, 32'hffff_ff3f, 32'h08 | model.status_faults(), {what, " STATUS"});
    reg_expect(ADDR_CTRL, 32'h1, 32'h0, {what, " CTRL"});
    reg_expect(ADDR_FORCE_SCALE, 32'hff, 32'h0, {what, " FORCE_SCALE"});
    check_counters(what);
    configure(int'($urandom_range(0, 40)), int'($urandom_range(0, 40)), 1'b1);
    for (int index = 0; index < pairs; index++)
      pair_queue[index % 4].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.random_slot()));
    pair_queue[0].push_back(make_pair(stimulus.random_slot(), stimulus.dropped_slot(), 32'h7f80_0000, 32'h0, 32'h0, 32'h0));
    wait_sources_empty(500);
    close_ports();
    check_counters(what);
  endtask

  task automatic run_reset_both();
    int response;
    int waits;
    logic [31:0] data;

    configure(11, 13, 1'b1);
    drain_ready_mode = READY_RANDOM;
    pair_mode = MODE_FULL;
    import_mode = MODE_FULL;
    core_cycles(200);
    start_drain();
    core_cycles(100);
    random_core_phase();
    pulse_both_resets();
    pair_mode = MODE_OFF;
    import_mode = MODE_OFF;

    // the ports stay closed, with the pairs still offered
    core_cycles(400);
    if (pair_queue[0].size() == 0 && pair_queue[1].size() == 0)
      fail("pairs accepted after both resets without PORT_EN");
    check_from_scratch("after both resets", 16);
    full_drain();
    check_balance("after both resets");

    // both resets in each cycle of a configuration copy
    for (int cycle = 0; cycle < 12; cycle++) begin
      fork
        begin
          ahb_transfer(1'b1, ADDR_FORCE_SCALE, 32'd21, 3'b010, data, response, waits);
        end
        begin
          @(ahb_taken);
          repeat (cycle) @(posedge clk_fabric);
          #(real'($urandom_range(40, 1900)) / 1000.0);
          pulse_both_resets();
        end
      join
      check_from_scratch($sformatf("after both resets in cycle %0d of a copy", cycle), 4);
    end
    full_drain();
    check_balance("after the copy sweep");
  endtask

  // slave outputs in fabric reset
  int reset_output_misses;
  string reset_output_first;

  initial begin
    #(0.3);
    power_up_outputs[0] = {ahb_hreadyout, ahb_hresp};
    @(fabric_sample);
    power_up_outputs[1] = {ahb_hreadyout, ahb_hresp};
  end

  task automatic check_reset_outputs(input logic [1:0] outputs, input string what);
    if (outputs !== 2'b10) begin
      if (reset_output_misses == 0)
        reset_output_first = $sformatf("%s: hreadyout %b hresp %b", what, outputs[1], outputs[0]);
      reset_output_misses++;
    end
  endtask

  // A read of address, with rst_fabric_n falling after_ns past the fabric edge that
  // starts the given cycle of its data phase. The outputs are looked at before the
  // next edge, then through the reset, which lasts exactly 4 fabric cycles.
  task automatic reset_in_data_phase(input logic [11:0] address, input int cycle, input real after_ns,
                                     input logic [1:0] outputs_before, input string what);
    logic [31:0] data;
    int response;
    int waits;
    int misses;
    realtime fall;
    realtime next_edge;
    real looks [3] = '{0.1, 0.3, 0.5};

    misses = reset_output_misses;
    fork
      ahb_transfer(1'b0, address, 32'h0, 3'b010, data, response, waits);
      begin
        @(ahb_taken);
        repeat (cycle) @(posedge clk_fabric);
        #(fabric_edge_time + after_ns - $realtime);
        if ({ahb_hreadyout, ahb_hresp} !== outputs_before)
          fail($sformatf("%s: hreadyout %b hresp %b before the reset, expected %b", what, ahb_hreadyout, ahb_hresp,
                         outputs_before));
        assert_fabric_reset();
        fall = $realtime;
        next_edge = fabric_edge_time + FABRIC_PERIOD_NS;
        for (int index = 0; index < 3; index++) begin
          if (fall + looks[index] >= next_edge)
            break;
          #(fall + looks[index] - $realtime);
          check_reset_outputs({ahb_hreadyout, ahb_hresp},
                              $sformatf("%s, %0.1f ns after rst_fabric_n fell", what, looks[index]));
        end
        for (int index = 0; index < 4; index++) begin
          @(fabric_sample);
          check_reset_outputs({ahb_hreadyout, ahb_hresp},
                              $sformatf("%s, before fabric edge %0d of the reset", what, index + 1));
          @(posedge clk_fabric);
        end
        #(after_ns);
        rst_fabric_n = 1'b1;
      end
    join
    if (reset_output_misses != misses)
      $display("INFO %s: %0d samples with hreadyout low or hresp high in reset", what, reset_output_misses - misses);

    // the first access after the reset
    wait_fabric_release();
    reg_expect(ADDR_STATUS, 32'h3, 32'h0, {what, ", STATUS after the reset"});
  endtask

  task automatic run_reset_fabric_ahb();
    real offsets [3] = '{0.1, 0.5, 1.7};

    reset_output_misses = 0;
    for (int index = 0; index < 2; index++)
      check_reset_outputs(power_up_outputs[index], index == 0 ? "0.3 ns after power-up" : "before the first fabric edge");

    // wait states of a core read, and both cycles of an ERROR response
    for (int step = 0; step < 3; step++) begin
      for (int cycle = 0; cycle < 4; cycle++)
        reset_in_data_phase(ADDR_STATUS, cycle, offsets[step], 2'b00,
                            $sformatf("STATUS wait state %0d, reset %0.1f ns after its edge", cycle, offsets[step]));
      reset_in_data_phase(12'h006, 0, offsets[step], 2'b01,
                          $sformatf("first ERROR cycle, reset %0.1f ns after its edge", offsets[step]));
      reset_in_data_phase(12'h006, 1, offsets[step], 2'b11,
                          $sformatf("second ERROR cycle, reset %0.1f ns after its edge", offsets[step]));
    end
    if (reset_output_misses != 0)
      fail($sformatf("%0d samples of the slave outputs in fabric reset not at 1 and 0, first %s", reset_output_misses,
                     reset_output_first));

    configure(5, 7, 1'b1);
    for (int index = 0; index < 16; index++)
      pair_queue[index % 4].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.random_slot()));
    wait_sources_empty(500);
    close_ports();
    check_counters("after the resets in data phases");
    full_drain();
    check_balance("after the resets in data phases");
  endtask

  // one pair of known values, slots in banks 1 and 2
  localparam int KNOWN_SLOT_A = 140;
  localparam int KNOWN_SLOT_B = 268;

  function automatic sums_t known_sums(input int force_scale, input int energy_scale, input bit partner);
    sums_t sums;
    sums[0] = 64'd1 << force_scale;
    sums[1] = -(64'd1 << (force_scale - 1));
    sums[2] = 64'd1 << (force_scale - 2);
    sums[3] = 64'd1 << energy_scale;
    if (partner)
      for (int lane = 0; lane < 3; lane++)
        sums[lane] = -sums[lane];
    return sums;
  endfunction

  function automatic bit known_drained(input int force_scale, input int energy_scale);
    return drained_atom[KNOWN_SLOT_A] === make_atom(KNOWN_SLOT_A, known_sums(force_scale, energy_scale, 1'b0)) &&
           drained_atom[KNOWN_SLOT_B] === make_atom(KNOWN_SLOT_B, known_sums(force_scale, energy_scale, 1'b1));
  endfunction

  function automatic string atom_text(input int slot);
    sums_t sums;
    sums = drained_atom[slot][265:10];
    return $sformatf("slot %0d (%0d, %0d, %0d, %0d)", slot, $signed(sums[0]), $signed(sums[1]), $signed(sums[2]),
                     $signed(sums[3]));
  endfunction

  // fx 1.0, fy -0.5, fz 0.25 and energy 2.0, drained with the ports closed
  task automatic send_known_pair();
    pair_queue[0].push_back(make_pair(KNOWN_SLOT_A, KNOWN_SLOT_B, 32'h3f80_0000, 32'hbf00_0000, 32'h3e80_0000,
                                      32'h4000_0000));
    wait_sources_empty(100);
    close_ports();
    full_drain();
  endtask

  // A fabric reset alone after scales of 21, then PORT_EN alone or after a write of
  // one or both scales. Every scale not written since the reset must be kept.
  task automatic run_reset_fabric_scales();
    int force_scale;
    int energy_scale;

    drain_ready_mode = READY_HIGH;
    for (int written = 0; written < 4; written++) begin
      configure(21, 21, 1'b1);
      for (int index = 0; index < 16; index++)
        pair_queue[index % 4].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.random_slot()));
      wait_sources_empty(500);
      pulse_fabric_reset();
      wait_fabric_release();
      wait_status(STATUS_QUIET, 1'b1, 100, "quiet after the fabric reset");
      full_drain();
      reg_expect(ADDR_FORCE_SCALE, 32'hff, 32'h0, "FORCE_SCALE after the fabric reset");
      reg_expect(ADDR_ENERGY_SCALE, 32'hff, 32'h0, "ENERGY_SCALE after the fabric reset");

      force_scale = written[0] ? 27 : 21;
      energy_scale = written[1] ? 25 : 21;
      if (written[0])
        write_scale(ADDR_FORCE_SCALE, force_scale);
      if (written[1])
        write_scale(ADDR_ENERGY_SCALE, energy_scale);
      write_ctrl(1'b1);
      wait_config();
      wait_status(STATUS_PORTS_OPEN, 1'b1, 50, "ports open after PORT_EN");
      send_known_pair();
      $display("INFO scales written after the fabric reset %b: %s %s", written[1:0], atom_text(KNOWN_SLOT_A),
               atom_text(KNOWN_SLOT_B));
      if (!known_drained(force_scale, energy_scale))
        fail($sformatf("scales written after the fabric reset %b: drained %s %s, expected scales %0d and %0d",
                       written[1:0], atom_text(KNOWN_SLOT_A), atom_text(KNOWN_SLOT_B), force_scale, energy_scale));
      reg_expect(ADDR_RANGE_FLAGS, 32'hffff_ffff, 32'h0, "no range flag from the known pair");
    end
    check_counters("after the fabric resets");
    check_balance("after the fabric resets");
  endtask

  // A fabric reset in each fabric cycle of a scale copy, then PORT_EN alone. The
  // known pair must be converted at the old scales or the new ones.
  task automatic run_reset_fabric_copy();
    logic [31:0] data;
    logic [11:0] address;
    int response;
    int waits;
    int copy_cycles;
    int taken;
    int resets;
    real offsets [3] = '{0.4, 1.0, 1.6};

    drain_ready_mode = READY_HIGH;

    // fabric cycles from the address phase of a scale write until CONFIG_PENDING reads 0
    configure(21, 21, 1'b0);
    model.write_force_scale(8'd21);
    ahb_lock();
    ahb_requests.delete();
    ahb_requests.push_back('{1'b1, ADDR_FORCE_SCALE, 32'd21, 3'b010});
    for (int index = 0; index < 20; index++)
      ahb_requests.push_back('{1'b0, ADDR_STATUS_F, 32'h0, 3'b010});
    ahb_run();
    ahb_locked = 1'b0;
    copy_cycles = 0;
    for (int index = 1; index <= 20 && copy_cycles == 0; index++)
      if (ahb_results[index].data[1] === 1'b0)
        copy_cycles = index + 1;
    if (copy_cycles == 0)
      fail("CONFIG_PENDING stays high 20 fabric cycles after a scale write");
    wait_config();
    $display("INFO a scale copy takes %0d fabric cycles from the address phase", copy_cycles);

    taken = 0;
    resets = 0;
    for (int cycle = 0; cycle <= copy_cycles + 1; cycle++) begin
      for (int step = 0; step < 3; step++) begin
        address = (cycle + step) % 2 == 0 ? ADDR_FORCE_SCALE : ADDR_ENERGY_SCALE;
        configure(21, 21, step == 1);
        if (address == ADDR_FORCE_SCALE)
          model.write_force_scale(8'd27);
        else
          model.write_energy_scale(8'd27);
        fork
          ahb_transfer(1'b1, address, 32'd27, 3'b010, data, response, waits);
          begin
            @(ahb_taken);
            repeat (cycle) @(posedge clk_fabric);
            #(fabric_edge_time + offsets[step] - $realtime);
            assert_fabric_reset();
            fabric_cycles(4);
            #(offsets[step]);
            rst_fabric_n = 1'b1;
          end
        join
        wait_fabric_release();
        write_ctrl(1'b1);
        wait_config();
        wait_status(STATUS_PORTS_OPEN, 1'b1, 50, "ports open after PORT_EN");
        send_known_pair();
        resets++;
        if (address == ADDR_FORCE_SCALE ? known_drained(27, 21) : known_drained(21, 27))
          taken++;
        else if (!known_drained(21, 21))
          fail($sformatf("reset %0.1f ns into cycle %0d of a copy of 0x%03h: drained %s %s, neither old nor new scales",
                         offsets[step], cycle, address, atom_text(KNOWN_SLOT_A), atom_text(KNOWN_SLOT_B)));
      end
    end
    $display("INFO the new scale reached the core in %0d of %0d cut copies", taken, resets);
    if (taken == 0 || taken == resets)
      fail($sformatf("the new scale reached the core in %0d of %0d cut copies, so the sweep missed the copy", taken,
                     resets));
    check_counters("after the cut copies");
    check_balance("after the cut copies");
  endtask

  // built-in self-test
  task automatic mark_bist();
    bist_falls_mark = bist_done_falls;
    bist_rises_mark = bist_done_rises;
    bist_done_mark = test_bist_done;
    bist_start_cycle = core_cycle;
  endtask

  // a run lowers test_bist_done, if it was high, and raises it at the end
  task automatic wait_bist_done(output longint cycles);
    for (int cycle = 0; cycle < 10000 && bist_done_rises == bist_rises_mark; cycle++)
      @(posedge clk_core);
    if (bist_done_rises == bist_rises_mark)
      fail("test_bist_done did not rise after a BIST start");
    if (bist_done_mark && bist_done_falls == bist_falls_mark)
      fail("test_bist_done did not fall when the BIST run started");
    cycles = core_cycle - (bist_done_mark ? bist_fall_cycle : bist_start_cycle);
  endtask

  task automatic check_bist_result(input string what);
    logic [31:0] expected_map;
    expected_map = fault_run ? 32'h1 << (4 * 2 + 1) : 32'h0;
    if (test_bist_fail !== fault_run)
      fail($sformatf("%s: test_bist_fail %b", what, test_bist_fail));
    reg_expect(ADDR_BIST_FAIL_MAP, 32'hffff_ffff, expected_map, {what, " BIST_FAIL_MAP"});
    reg_expect(ADDR_STATUS, 32'hcf, {24'd0, fault_run, 1'b1, 6'b001000}, {what, " STATUS"});
    model.clear_sums();
  endtask

  task automatic refused_bist(input bit from_pin, input string what);
    mark_bist();
    if (from_pin) begin
      test_bist_start = 1'b1;
      core_cycles(6);
      test_bist_start = 1'b0;
    end else begin
      reg_write(ADDR_COMMAND, 32'h2);
    end
    core_cycles(20);
    reg_expect(ADDR_STATUS, 32'h14, 32'h10, what);
    reg_write(ADDR_STATUS, 32'h10);
    if (bist_done_falls != bist_falls_mark || bist_done_rises != bist_rises_mark)
      fail({what, ": a refused BIST ran"});
  endtask

  task automatic run_bist();
    longint cycles;
    int target;

    if (fault_run) begin
      model.exclude_valid = 1'b1;
      model.exclude_slot = 2 * 128 + 9;
      model.exclude_lane = 1;
    end
    configure(10, 10, 1'b1);
    drain_ready_mode = READY_HIGH;
    pair_mode = MODE_FULL;
    import_mode = MODE_FULL;
    core_cycles(100);

    // refused under traffic and during a drain
    refused_bist(1'b0, "BIST_START under traffic");
    refused_bist(1'b1, "BIST pin under traffic");
    stop_traffic();
    close_ports();
    drain_ready_mode = READY_RANDOM;
    target = drains_done + 1;
    start_drain();
    refused_bist(1'b0, "BIST_START during a drain");
    refused_bist(1'b1, "BIST pin during a drain");
    wait_drains(target);
    check_balance("after refused BIST starts");

    // The pin rises while one bank still adds a flood from the pair ports,
    // after a fabric reset has closed them, so the start must be refused.
    for (int bank = 0; bank < num_banks; bank++) begin
      configure(10, 10, 1'b1);
      start_flood(bank, 1'b0);
      core_cycles(60);
      mark_bist();
      @(posedge clk_fabric);
      #(real'($urandom_range(40, 1960)) / 1000.0);
      assert_fabric_reset();
      pair_mode = MODE_OFF;
      core_cycles(6);
      test_bist_start = 1'b1;
      core_cycles(6);
      test_bist_start = 1'b0;
      check_backlog("BIST pin");
      fabric_cycles(2);
      rst_fabric_n = 1'b1;
      wait_fabric_release();
      core_cycles(20);
      reg_expect(ADDR_STATUS, 32'h14, 32'h10, $sformatf("BIST pin during a backlog in bank %0d", bank));
      reg_write(ADDR_STATUS, 32'h10);
      if (bist_done_falls != bist_falls_mark || bist_done_rises != bist_rises_mark)
        fail($sformatf("BIST pin during a backlog in bank %0d: a refused BIST ran", bank));
      wait_status(STATUS_QUIET, 1'b1, 100, "quiet after the flood");
    end
    configure(10, 10, 1'b1);
    wait_sources_empty(100);
    close_ports();
    full_drain();
    check_balance("after the flood");

    // taken from the slave when quiet
    drain_ready_mode = READY_HIGH;
    write_ctrl(1'b1);
    wait_config();
    for (int index = 0; index < 64; index++)
      pair_queue[index % 4].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.random_slot()));
    for (int index = 0; index < 16; index++)
      import_queue.push_back(stimulus.random_import(stimulus.random_slot()));
    wait_sources_empty(500);
    close_ports();
    mark_bist();
    reg_write(ADDR_COMMAND, 32'h2);
    reg_expect(ADDR_STATUS, 32'h05, 32'h04, "BIST_BUSY during the run");
    reg_write(ADDR_COMMAND, 32'h1);
    reg_expect(ADDR_STATUS, 32'h22, 32'h20, "DRAIN_START refused during BIST");
    reg_write(ADDR_STATUS, 32'h20);
    wait_bist_done(cycles);
    $display("INFO BIST from the slave took %0d core cycles", cycles);
    check_bist_result("BIST from the slave");
    full_drain();

    // from the pin and the slave together: one run. The ports were closed by
    // a fabric reset with PORT_EN still set in the core.
    write_ctrl(1'b1);
    wait_config();
    for (int index = 0; index < 32; index++)
      pair_queue[index % 4].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.random_slot()));
    wait_sources_empty(500);
    pulse_fabric_reset();
    wait_fabric_release();
    wait_status(STATUS_QUIET, 1'b1, 50, "quiet after the fabric reset");
    mark_bist();
    fork
      reg_write(ADDR_COMMAND, 32'h2);
      begin
        core_cycles(4);
        test_bist_start = 1'b1;
        core_cycles(8);
        test_bist_start = 1'b0;
      end
    join
    wait_bist_done(cycles);
    core_cycles(200);
    if (bist_done_rises != bist_rises_mark + 1)
      fail($sformatf("pin and slave together gave %0d runs", bist_done_rises - bist_rises_mark));
    check_bist_result("BIST from the pin and the slave");
    core_cycles(100);
    reg_expect(ADDR_STATUS, 32'h1, 32'h0, "ports closed after BIST until PORT_EN");
    full_drain();

    // from the pin alone
    write_scale(ADDR_FORCE_SCALE, 10);
    write_scale(ADDR_ENERGY_SCALE, 10);
    wait_config();
    mark_bist();
    @(posedge clk_core);
    #(0.17);
    test_bist_start = 1'b1;
    core_cycles(5);
    test_bist_start = 1'b0;
    wait_bist_done(cycles);
    $display("INFO BIST from the pin took %0d core cycles", cycles);
    check_bist_result("BIST from the pin");

    // a run starts on the rising edge, so a pin held high until done starts one
    mark_bist();
    @(posedge clk_core);
    #(0.17);
    test_bist_start = 1'b1;
    wait_bist_done(cycles);
    test_bist_start = 1'b0;
    core_cycles(200);
    if (bist_done_rises != bist_rises_mark + 1)
      fail($sformatf("a held pin gave %0d runs", bist_done_rises - bist_rises_mark));
    check_bist_result("BIST from a held pin");

    // the ports reopen with PORT_EN
    write_ctrl(1'b1);
    wait_config();
    wait_status(STATUS_PORTS_OPEN, 1'b1, 50, "ports open after BIST");
    for (int index = 0; index < 32; index++)
      pair_queue[index % 4].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.random_slot()));
    wait_sources_empty(500);
    close_ports();
    full_drain();
    check_balance("after BIST");
  endtask

  // The scan enable has a two-cycle path in the functional and capture modes, which
  // holds only while both test pins stay static and low in functional use.
  always @(posedge clk_core) begin
    if (checks_on && (test_mode !== 1'b0 || test_scan_en !== 1'b0))
      fail($sformatf("test_mode %b test_scan_en %b in functional use", test_mode, test_scan_en));
  end

  // watchdog
  initial begin
    #(200000.0);
    fail("watchdog");
  end

  // main sequence
  initial begin
    logic [31:0] id;

    finished = 1'b0;
    checks_on = 1'b0;
    ahb_hready_low = 1'b0;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    ahb_locked = 1'b0;
    ahb_idle();
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    test_scan_in = '0;
    test_bist_start = 1'b0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    pair_mode = MODE_OFF;
    import_mode = MODE_OFF;
    drain_ready_mode = READY_HIGH;
    drain_stretch = 0;
    focus_bank = 0;
    quarter_port = 0;
    halves_accepted = 0;
    imports_accepted = 0;
    atoms_taken = 0;
    drain_index = 0;
    drains_pending = 0;
    drains_done = 0;
    bist_done_falls = 0;
    bist_done_rises = 0;
    bist_done_last = 1'b0;
    software_port_en = 1'b0;
    fabric_closed = 1'b0;
    close_grace_until = 0;
    core_release_cycle = 0;
    core_reset_event = 1'b1;
    drain_hold = 1'b0;
    for (int port = 0; port < 4; port++)
      pairs_accepted[port] = 0;
    for (int bank = 0; bank < 8; bank++) begin
      bank_updates[bank] = 0;
      bank_update_cycle[bank] = 0;
    end
    drain_end_cycle = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    fault_run = $test$plusargs("sram_fault=");
    num_banks = 7;
    model = new(num_banks);
    stimulus = new(num_banks);
    flags_reset();

    initial_reset();
    reg_read(ADDR_ID, id);
    if (id[31:8] !== {16'hfacc, ID_VERSION} || id[7:0] < 8'd4 || id[7:0] > 8'd7)
      fail($sformatf("ID reads %h", id));
    num_banks = int'(id[7:0]);
    model = new(num_banks);
    stimulus = new(num_banks);
    wait_core_ready();
    wait_config();
    $display("INFO test %s, %0d banks, clk_core %0.3f ns, fabric phase %0.3f ns", test_name, num_banks, period_ns,
             fabric_phase_ns);

    case (test_name)
      "sustained": run_sustained();
      "quarter": run_quarter();
      "idle": run_idle();
      "convert": run_convert();
      "directed": run_directed();
      "drain": run_drain();
      "ahb": run_ahb();
      "reset_core": run_reset_core();
      "reset_fabric": begin
        run_reset_fabric();
        run_reset_fabric_ahb();
        run_reset_fabric_scales();
        run_reset_fabric_copy();
      end
      "reset_both": run_reset_both();
      "reset_fabric_ahb": run_reset_fabric_ahb();
      "reset_fabric_scales": run_reset_fabric_scales();
      "reset_fabric_copy": run_reset_fabric_copy();
      "bist": run_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    core_cycles(10);
    $display("INFO %0d core cycles", core_cycle);
    pass();
  end

endmodule
