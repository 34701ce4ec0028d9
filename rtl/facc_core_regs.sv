module facc_core_regs #(
    parameter int NUM_BANKS = 7
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   access_valid,
    input  logic                   access_write,
    input  logic [9:0]             access_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]            access_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]            access_rdata,

    input  logic                   config_take,
    input  logic [18:0]            config_word,
    input  logic                   fabric_in_reset,
    output logic                   core_busy,

    input  logic [3:0]             pair_accept,
    input  logic [7:0]             pair_drop_count,
    input  logic                   import_accept,
    input  logic                   import_drop,
    input  logic [4*NUM_BANKS-1:0] range_fault,
    input  logic                   drain_busy,
    input  logic                   drain_taken,
    input  logic                   fence_empty,
    input  logic                   mbist_busy,
    input  logic                   mbist_clearing,
    input  logic                   mbist_done,
    input  logic                   mbist_fail,
    input  logic [4*NUM_BANKS-1:0] mbist_fail_map,
    input  logic                   bist_pin,

    output logic                   ports_open,
    output logic [7:0]             force_scale,
    output logic [7:0]             energy_scale,
    output logic                   drain_start,
    output logic                   bist_start
);

  localparam int FLAG_BITS = 4 * NUM_BANKS;

  localparam logic [9:0] ADDR_COMMAND = 10'h008;
  localparam logic [9:0] ADDR_STATUS = 10'h009;
  localparam logic [9:0] ADDR_RANGE_FLAGS = 10'h00A;
  localparam logic [9:0] ADDR_DROP_FLAGS = 10'h00B;
  localparam logic [9:0] ADDR_BIST_FAIL_MAP = 10'h00C;
  localparam logic [9:0] ADDR_PAIR_COUNT = 10'h010;
  localparam logic [9:0] ADDR_IMPORT_COUNT = 10'h011;
  localparam logic [9:0] ADDR_DROP_COUNT = 10'h012;
  localparam logic [9:0] ADDR_DRAIN_COUNT = 10'h013;

  logic                 register_write;
  logic                 write_command;
  logic                 write_status;
  logic                 write_range_flags;
  logic                 write_drop_flags;
  logic                 clear_pair_count;
  logic                 clear_import_count;
  logic                 clear_drop_count;
  logic                 clear_drain_count;
  logic                 port_enable;
  logic                 open_next;
  logic [1:0]           closed_cycles;
  logic                 quiet;
  logic                 clearing_last;
  logic                 bist_pin_last;
  logic                 bist_pin_edge;
  logic                 drain_request;
  logic                 drain_take;
  logic                 bist_request;
  logic                 bist_take;
  logic                 bist_refused;
  logic                 drain_refused;
  logic [FLAG_BITS-1:0] range_flags;
  logic [FLAG_BITS-1:0] range_clear;
  logic [4:0]           drop_flags;
  logic [4:0]           drop_set;
  logic [4:0]           drop_clear;
  logic [2:0]           pair_increment;
  logic [3:0]           drop_increment;
  logic [2:0]           pair_added;
  logic [3:0]           drop_added;
  logic                 import_added;
  logic                 drain_added;
  logic [31:0]          pair_count;
  logic [31:0]          import_count;
  logic [31:0]          drop_count;
  logic [31:0]          drain_count;
  logic                 range_any;
  logic                 drop_any;
  logic [9:0]           status;

  // register writes
  assign register_write = access_valid && access_write;
  assign write_command = register_write && (access_addr == ADDR_COMMAND);
  assign write_status = register_write && (access_addr == ADDR_STATUS);
  assign write_range_flags = register_write && (access_addr == ADDR_RANGE_FLAGS);
  assign write_drop_flags = register_write && (access_addr == ADDR_DROP_FLAGS);
  assign clear_pair_count = register_write && (access_addr == ADDR_PAIR_COUNT);
  assign clear_import_count = register_write && (access_addr == ADDR_IMPORT_COUNT);
  assign clear_drop_count = register_write && (access_addr == ADDR_DROP_COUNT);
  assign clear_drain_count = register_write && (access_addr == ADDR_DRAIN_COUNT);

  // core busy until the clear after reset ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_last <= 1'b0;
    end else begin
      clearing_last <= mbist_clearing;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b1;
    end else if (clearing_last && !mbist_clearing) begin
      core_busy <= 1'b0;
    end
  end

  // configuration copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
    end else if (fabric_in_reset) begin
      port_enable <= 1'b0;
    end else if (config_take) begin
      port_enable <= config_word[18];
    end
  end

  // a scale field is taken only if its load bit is set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_scale <= '0;
    end else if (config_take && config_word[17]) begin
      force_scale <= config_word[16:9];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_scale <= '0;
    end else if (config_take && config_word[8]) begin
      energy_scale <= config_word[7:0];
    end
  end

  // port-open state
  assign open_next = port_enable && !fabric_in_reset && !core_busy && !mbist_clearing
                     && !mbist_busy && !bist_start && !bist_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= open_next;
    end
  end

  // count the ports as closed after three cycles, because ready and the
  // fence counts lag the port-open state by up to two
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_cycles <= '0;
    end else if (ports_open) begin
      closed_cycles <= '0;
    end else if (closed_cycles != 2'd3) begin
      closed_cycles <= closed_cycles + 2'd1;
    end
  end

  assign quiet = !ports_open && (closed_cycles == 2'd3) && fence_empty && !drain_busy && !drain_start
                 && !mbist_busy && !bist_start && !mbist_clearing && !core_busy;

  // bist pin edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_pin_last <= 1'b0;
    end else begin
      bist_pin_last <= bist_pin;
    end
  end

  // ignore pin edges during the clear, because the pin synchronizer refills
  // from zero after a core reset and a pin held high would start a run
  assign bist_pin_edge = bist_pin && !bist_pin_last && !core_busy;

  // start acceptance
  assign drain_request = write_command && access_wdata[0];
  assign drain_take = drain_request && !drain_busy && !drain_start && !mbist_busy && !bist_start
                      && !mbist_clearing;
  assign bist_request = (write_command && access_wdata[1]) || bist_pin_edge;
  assign bist_take = bist_request && quiet && !drain_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_start <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      drain_start <= drain_take;
      bist_start <= bist_take;
    end
  end

  // refusals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_refused <= 1'b0;
    end else if (bist_request && !bist_take) begin
      bist_refused <= 1'b1;
    end else if (write_status && access_wdata[4]) begin
      bist_refused <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_refused <= 1'b0;
    end else if (drain_request && !drain_take) begin
      drain_refused <= 1'b1;
    end else if (write_status && access_wdata[5]) begin
      drain_refused <= 1'b0;
    end
  end

  // sticky flags
  assign range_clear = write_range_flags ? access_wdata[FLAG_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_flags <= '0;
    end else if (write_range_flags || (range_fault != '0)) begin
      range_flags <= (range_flags & ~range_clear) | range_fault;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : gen_drop_set
    assign drop_set[port] = pair_accept[port] && (pair_drop_count[2*port+:2] != 2'd0);
  end
  assign drop_set[4] = import_drop;
  assign drop_clear = write_drop_flags ? access_wdata[4:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_flags <= '0;
    end else if (write_drop_flags || (drop_set != '0)) begin
      drop_flags <= (drop_flags & ~drop_clear) | drop_set;
    end
  end

  // counter increments
  always_comb begin
    pair_increment = '0;
    drop_increment = {3'd0, import_drop};
    for (int port = 0; port < 4; port++) begin
      pair_increment = pair_increment + {2'd0, pair_accept[port]};
      if (pair_accept[port]) begin
        drop_increment = drop_increment + {2'd0, pair_drop_count[2*port+:2]};
      end
    end
  end

  // register the event sums before the 32-bit adders, because they come
  // from units across the block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_added <= '0;
      drop_added <= '0;
      import_added <= 1'b0;
      drain_added <= 1'b0;
    end else begin
      pair_added <= pair_increment;
      drop_added <= drop_increment;
      import_added <= import_accept;
      drain_added <= drain_taken;
    end
  end

  // a write clears, and the events of that cycle count after the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_count <= '0;
    end else if (clear_pair_count) begin
      pair_count <= {29'd0, pair_added};
    end else if (pair_added != '0) begin
      pair_count <= pair_count + {29'd0, pair_added};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      import_count <= '0;
    end else if (clear_import_count) begin
      import_count <= {31'd0, import_added};
    end else if (import_added) begin
      import_count <= import_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (clear_drop_count) begin
      drop_count <= {28'd0, drop_added};
    end else if (drop_added != '0) begin
      drop_count <= drop_count + {28'd0, drop_added};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (clear_drain_count) begin
      drain_count <= {31'd0, drain_added};
    end else if (drain_added) begin
      drain_count <= drain_count + 32'd1;
    end
  end

  // read data
  assign range_any = |range_flags;
  assign drop_any = |drop_flags;
  assign status = {drop_any, range_any, mbist_fail, mbist_done, drain_refused, bist_refused, quiet,
                   mbist_busy || bist_start, drain_busy || drain_start, ports_open};

  always_comb begin
    access_rdata = '0;
    case (access_addr)
      ADDR_STATUS: access_rdata[9:0] = status;
      ADDR_RANGE_FLAGS: access_rdata[FLAG_BITS-1:0] = range_flags;
      ADDR_DROP_FLAGS: access_rdata[4:0] = drop_flags;
      ADDR_BIST_FAIL_MAP: access_rdata[FLAG_BITS-1:0] = mbist_fail_map;
      ADDR_PAIR_COUNT: access_rdata = pair_count;
      ADDR_IMPORT_COUNT: access_rdata = import_count;
      ADDR_DROP_COUNT: access_rdata = drop_count;
      ADDR_DRAIN_COUNT: access_rdata = drain_count;
      default: access_rdata = '0;
    endcase
  end

  // start rules
  one_start_at_a_time : assert property (@(posedge clk) disable iff (!rst_n)
      !(drain_start && bist_start));

  bist_only_when_closed : assert property (@(posedge clk) disable iff (!rst_n)
      !bist_start || !ports_open);

endmodule
