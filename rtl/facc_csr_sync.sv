module facc_csr_sync (
    input  logic        clk_fabric,
    input  logic        rst_fabric_n,
    input  logic        clk_core,
    input  logic        rst_core_n,

    input  logic        fabric_start,
    input  logic        fabric_abort,
    input  logic        fabric_write,
    input  logic [9:0]  fabric_addr,
    input  logic [31:0] fabric_wdata,
    output logic        fabric_idle,
    output logic        fabric_done,
    output logic [31:0] fabric_rdata,

    input  logic        fabric_config_send,
    input  logic        fabric_config_abort,
    input  logic [18:0] fabric_config_word,
    output logic        fabric_config_idle,
    output logic        fabric_config_busy,

    output logic        fabric_core_busy,
    output logic        fabric_core_ready,

    output logic        access_valid,
    output logic        access_write,
    output logic [9:0]  access_addr,
    output logic [31:0] access_wdata,
    input  logic [31:0] access_rdata,

    output logic        config_take,
    output logic [18:0] config_word,

    input  logic        core_busy,
    output logic        fabric_in_reset
);

  logic        request;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge_synced;
  logic        config_request;
  logic [18:0] config_held;
  logic        config_acknowledge_synced;
  logic        core_busy_synced;
  logic        core_busy_last;
  logic [1:0]  fabric_filled;

  logic        request_synced;
  logic        request_armed;
  logic        access_take;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        config_request_synced;
  logic        config_armed;
  logic        config_acknowledge;
  logic        fabric_running;
  logic [1:0]  core_filled;

  // synchronizers into the fabric domain
  facc_sync u_acknowledge_sync (
      .clk  (clk_fabric),
      .rst_n(rst_fabric_n),
      .d    (acknowledge),
      .q    (acknowledge_synced)
  );

  facc_sync u_config_acknowledge_sync (
      .clk  (clk_fabric),
      .rst_n(rst_fabric_n),
      .d    (config_acknowledge),
      .q    (config_acknowledge_synced)
  );

  facc_sync u_core_busy_sync (
      .clk  (clk_fabric),
      .rst_n(rst_fabric_n),
      .d    (core_busy),
      .q    (core_busy_synced)
  );

  // synchronizers into the core domain
  facc_sync u_request_sync (
      .clk  (clk_core),
      .rst_n(rst_core_n),
      .d    (request),
      .q    (request_synced)
  );

  facc_sync u_config_request_sync (
      .clk  (clk_core),
      .rst_n(rst_core_n),
      .d    (config_request),
      .q    (config_request_synced)
  );

  facc_sync u_fabric_running_sync (
      .clk  (clk_core),
      .rst_n(rst_core_n),
      .d    (rst_fabric_n),
      .q    (fabric_running)
  );

  // trust the synchronizers two edges after a reset of their own domain,
  // because they restart from zero
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      fabric_filled <= 2'b00;
    end else begin
      fabric_filled <= {fabric_filled[0], 1'b1};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_filled <= 2'b00;
    end else begin
      core_filled <= {core_filled[0], 1'b1};
    end
  end

  // fabric request
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      request <= 1'b0;
    end else if (fabric_start) begin
      request <= 1'b1;
    end else if (fabric_abort || acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (fabric_start) begin
      request_write <= fabric_write;
      request_addr <= fabric_addr;
      request_wdata <= fabric_wdata;
    end
  end

  assign fabric_idle = !request && !acknowledge_synced && fabric_filled[1];

  // fabric response
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      fabric_done <= 1'b0;
    end else begin
      fabric_done <= request && acknowledge_synced && !fabric_abort;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (request && acknowledge_synced) begin
      fabric_rdata <= response_rdata;
    end
  end

  // core access
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      request_armed <= 1'b0;
    end else if (!request_synced && core_filled[1]) begin
      request_armed <= 1'b1;
    end
  end

  assign access_take = request_synced && request_armed && !acknowledge && !access_valid && !core_busy;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= access_take;
    end
  end

  always_ff @(posedge clk_core) begin
    if (access_take) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (access_valid) begin
      response_rdata <= access_rdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      acknowledge <= 1'b0;
    end else if (access_valid) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // fabric configuration
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      config_request <= 1'b0;
    end else if (fabric_config_send) begin
      config_request <= 1'b1;
    end else if (fabric_config_abort || config_acknowledge_synced) begin
      config_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (fabric_config_send) begin
      config_held <= fabric_config_word;
    end
  end

  assign fabric_config_idle = !config_request && !config_acknowledge_synced && fabric_filled[1];
  assign fabric_config_busy = config_request;

  // core configuration
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      config_armed <= 1'b0;
    end else if (!config_request_synced && core_filled[1]) begin
      config_armed <= 1'b1;
    end
  end

  // take no word while the fabric is in reset, because a word held over
  // from before the reset would reopen the ports without a new write
  assign config_take = config_request_synced && config_armed && !config_acknowledge && !fabric_in_reset;
  assign config_word = config_held;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      config_acknowledge <= 1'b0;
    end else if (config_take) begin
      config_acknowledge <= 1'b1;
    end else if (!config_request_synced) begin
      config_acknowledge <= 1'b0;
    end
  end

  // core status
  assign fabric_core_busy = core_busy_synced || !fabric_filled[1];

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      core_busy_last <= 1'b0;
    end else begin
      core_busy_last <= core_busy_synced;
    end
  end

  assign fabric_core_ready = core_busy_last && !core_busy_synced;
  assign fabric_in_reset = !fabric_running;

  // handshake rules
  held_load_when_idle : assert property (@(posedge clk_fabric) disable iff (!rst_fabric_n)
      !fabric_start || fabric_idle);

  config_load_when_idle : assert property (@(posedge clk_fabric) disable iff (!rst_fabric_n)
      !fabric_config_send || fabric_config_idle);

  request_held_until_answered : assert property (@(posedge clk_fabric) disable iff (!rst_fabric_n)
      request || !$past(request && !acknowledge_synced && !fabric_abort));

  acknowledge_after_take : assert property (@(posedge clk_core) disable iff (!rst_core_n)
      !acknowledge || $past(acknowledge || access_valid));

endmodule
