module facc_ahb #(
    parameter int NUM_BANKS = 7
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        hsel,
    input  logic [11:0] haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]  hburst,
    input  logic [3:0]  hprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    output logic        fabric_start,
    output logic        fabric_abort,
    output logic        fabric_write,
    output logic [9:0]  fabric_addr,
    output logic [31:0] fabric_wdata,
    input  logic        fabric_idle,
    input  logic        fabric_done,
    input  logic [31:0] fabric_rdata,

    output logic        fabric_config_send,
    output logic        fabric_config_abort,
    output logic [18:0] fabric_config_word,
    input  logic        fabric_config_idle,
    input  logic        fabric_config_busy,

    input  logic        fabric_core_busy,
    input  logic        fabric_core_ready
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_FORCE_SCALE = 10'h002;
  localparam logic [9:0] ADDR_ENERGY_SCALE = 10'h003;
  localparam logic [9:0] ADDR_STATUS_F = 10'h004;
  localparam logic [9:0] ADDR_COMMAND = 10'h008;
  localparam logic [9:0] ADDR_STATUS = 10'h009;
  localparam logic [9:0] ADDR_RANGE_FLAGS = 10'h00A;
  localparam logic [9:0] ADDR_DROP_FLAGS = 10'h00B;
  localparam logic [9:0] ADDR_BIST_FAIL_MAP = 10'h00C;
  localparam logic [9:0] ADDR_PAIR_COUNT = 10'h010;
  localparam logic [9:0] ADDR_IMPORT_COUNT = 10'h011;
  localparam logic [9:0] ADDR_DROP_COUNT = 10'h012;
  localparam logic [9:0] ADDR_DRAIN_COUNT = 10'h013;

  localparam logic [31:0] ID_VALUE = {16'hFACC, 8'h02, 8'(NUM_BANKS)};

  logic        transfer;
  logic        address_taken;
  logic        transfer_bad;
  logic        transfer_core;
  logic [9:0]  transfer_index;
  logic        error_first;
  logic        core_wait;
  logic        core_started;
  logic        core_write;
  logic [9:0]  core_index;
  logic        write_ctrl;
  logic        write_force_scale;
  logic        write_energy_scale;
  logic        config_write;
  logic        port_enable;
  logic [7:0]  force_scale;
  logic [7:0]  energy_scale;
  logic        force_scale_written;
  logic        energy_scale_written;
  logic        port_enable_next;
  logic [7:0]  force_scale_next;
  logic [7:0]  energy_scale_next;
  logic        config_dirty;
  logic        config_pending;
  logic        fabric_read;
  logic        core_read_done;
  logic [31:0] fabric_read_value;

  // address phase
  assign transfer = hsel && hready && htrans[1];
  assign address_taken = transfer && !error_first && !core_wait;
  assign transfer_bad = (hsize != 3'b010) || (haddr[1:0] != 2'b00);
  assign transfer_index = haddr[11:2];

  assign transfer_core = transfer_index inside {ADDR_COMMAND, ADDR_STATUS, ADDR_RANGE_FLAGS,
                                                ADDR_DROP_FLAGS, ADDR_BIST_FAIL_MAP,
                                                ADDR_PAIR_COUNT, ADDR_IMPORT_COUNT,
                                                ADDR_DROP_COUNT, ADDR_DRAIN_COUNT};

  // transfer sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      error_first <= 1'b0;
      core_wait <= 1'b0;
      core_started <= 1'b0;
      write_ctrl <= 1'b0;
      write_force_scale <= 1'b0;
      write_energy_scale <= 1'b0;
    end else begin
      write_ctrl <= 1'b0;
      write_force_scale <= 1'b0;
      write_energy_scale <= 1'b0;
      if (error_first) begin
        hreadyout <= 1'b1;
        error_first <= 1'b0;
      end else if (core_wait) begin
        if (fabric_core_busy) begin
          hresp <= 1'b1;
          error_first <= 1'b1;
          core_wait <= 1'b0;
        end else if (fabric_start) begin
          core_started <= 1'b1;
        end else if (core_started && fabric_done) begin
          hreadyout <= 1'b1;
          core_wait <= 1'b0;
        end
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
        if (transfer) begin
          if (transfer_bad || (transfer_core && fabric_core_busy)) begin
            hreadyout <= 1'b0;
            hresp <= 1'b1;
            error_first <= 1'b1;
          end else if (transfer_core) begin
            hreadyout <= 1'b0;
            core_wait <= 1'b1;
            core_started <= 1'b0;
          end else if (hwrite) begin
            write_ctrl <= (transfer_index == ADDR_CTRL);
            write_force_scale <= (transfer_index == ADDR_FORCE_SCALE);
            write_energy_scale <= (transfer_index == ADDR_ENERGY_SCALE);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_taken && transfer_core) begin
      core_write <= hwrite;
      core_index <= transfer_index;
    end
  end

  // core access handshake
  assign fabric_start = core_wait && !core_started && fabric_idle && !fabric_core_busy;
  assign fabric_abort = core_wait && fabric_core_busy;
  assign fabric_write = core_write;
  assign fabric_addr = core_index;
  assign fabric_wdata = hwdata;

  // fabric registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
    end else if (write_ctrl) begin
      port_enable <= hwdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_scale <= '0;
    end else if (write_force_scale) begin
      force_scale <= hwdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_scale <= '0;
    end else if (write_energy_scale) begin
      energy_scale <= hwdata[7:0];
    end
  end

  // a scale goes to the core only once software has written it since the fabric
  // reset, because the core keeps its own scales through a fabric reset alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_scale_written <= 1'b0;
    end else if (write_force_scale) begin
      force_scale_written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_scale_written <= 1'b0;
    end else if (write_energy_scale) begin
      energy_scale_written <= 1'b1;
    end
  end

  // configuration copy
  assign config_write = write_ctrl || write_force_scale || write_energy_scale;
  assign fabric_config_send = config_dirty && fabric_config_idle && !fabric_core_busy;
  assign fabric_config_abort = fabric_config_busy && fabric_core_busy;
  assign fabric_config_word = {port_enable, force_scale_written, force_scale, energy_scale_written, energy_scale};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_dirty <= 1'b0;
    end else if (config_write || fabric_core_ready || fabric_config_abort) begin
      config_dirty <= 1'b1;
    end else if (fabric_config_send) begin
      config_dirty <= 1'b0;
    end
  end

  // read the next values, because a write lands on the same edge that
  // loads the read data of the transfer after it
  assign port_enable_next = write_ctrl ? hwdata[0] : port_enable;
  assign force_scale_next = write_force_scale ? hwdata[7:0] : force_scale;
  assign energy_scale_next = write_energy_scale ? hwdata[7:0] : energy_scale;
  assign config_pending = config_dirty || config_write || fabric_core_ready || fabric_config_busy;

  always_comb begin
    case (transfer_index)
      ADDR_ID: fabric_read_value = ID_VALUE;
      ADDR_CTRL: fabric_read_value = {31'd0, port_enable_next};
      ADDR_FORCE_SCALE: fabric_read_value = {24'd0, force_scale_next};
      ADDR_ENERGY_SCALE: fabric_read_value = {24'd0, energy_scale_next};
      ADDR_STATUS_F: fabric_read_value = {30'd0, config_pending, fabric_core_busy};
      default: fabric_read_value = '0;
    endcase
  end

  // read data
  assign fabric_read = address_taken && !transfer_bad && !transfer_core && !hwrite;
  assign core_read_done = core_wait && core_started && fabric_done && !fabric_core_busy && !core_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (fabric_read) begin
      hrdata <= fabric_read_value;
    end else if (core_read_done) begin
      hrdata <= fabric_rdata;
    end
  end

endmodule
