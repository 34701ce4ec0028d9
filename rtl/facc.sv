module facc #(
  parameter int NUM_BANKS = 5
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,

  input  logic         pair0_valid,
  input  logic [147:0] pair0_data,
  output logic         pair0_ready,
  input  logic         pair1_valid,
  input  logic [147:0] pair1_data,
  output logic         pair1_ready,
  input  logic         pair2_valid,
  input  logic [147:0] pair2_data,
  output logic         pair2_ready,
  input  logic         pair3_valid,
  input  logic [147:0] pair3_data,
  output logic         pair3_ready,

  input  logic         import_valid,
  input  logic [265:0] import_data,
  output logic         import_ready,

  output logic         drain_valid,
  output logic [265:0] drain_data,
  input  logic         drain_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         test_mode,
  input  logic         test_scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  test_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  test_scan_out,
  input  logic         test_bist_start,
  output logic         test_bist_done,
  output logic         test_bist_fail
);

  logic rst_core_sync_n;
  logic rst_fabric_sync_n;

  logic ports_open;
  logic [7:0] force_scale;
  logic [7:0] energy_scale;
  logic drain_start;
  logic bist_start;
  logic bist_pin;

  logic [3:0] pair_valid;
  logic [147:0] pair_data [4];
  logic [3:0] pair_ready;
  logic [NUM_BANKS-1:0] port_push_a_hit [4];
  logic [NUM_BANKS-1:0] port_push_b_hit [4];
  logic [27:0] push_a_row;
  logic [27:0] push_b_row;
  logic [511:0] push_a_data;
  logic [511:0] push_b_data;
  logic [NUM_BANKS-1:0] port_credit_return [4];
  logic [3:0] port_accept;
  logic [4*NUM_BANKS-1:0] port_accept_a_hit;
  logic [4*NUM_BANKS-1:0] port_accept_b_hit;
  logic [7:0] port_drop_count;

  logic import_port_ready;
  logic ahb_ready_out;
  logic ahb_response;
  logic [NUM_BANKS-1:0] import_push_hit;
  logic [6:0] import_push_row;
  logic [255:0] import_push_data;
  logic [NUM_BANKS-1:0] import_credit_return;
  logic import_accept;
  logic [NUM_BANKS-1:0] import_accept_hit;
  logic import_drop;

  logic [NUM_BANKS-1:0] drain_req;
  logic [6:0] drain_row;
  logic [NUM_BANKS-1:0] drain_rsp_valid;
  logic [7*NUM_BANKS-1:0] drain_rsp_row;
  logic [256*NUM_BANKS-1:0] drain_rsp_data;
  logic drain_output_valid;
  logic drain_busy;
  logic drain_taken;

  logic [NUM_BANKS-1:0] wr_valid;
  logic [3*NUM_BANKS-1:0] wr_source;
  logic [4*NUM_BANKS-1:0] range_fault;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_BANKS-1:0] bank_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic fence_done;
  logic fence_empty;

  logic bist_active;
  logic bist_ren;
  logic [6:0] bist_raddr;
  logic bist_wen;
  logic [6:0] bist_waddr;
  logic [63:0] bist_wdata;
  logic bist_cmp;
  logic [63:0] bist_expect;
  logic bist_clear;
  logic [4*NUM_BANKS-1:0] bist_fail;
  logic mbist_busy;
  logic mbist_clearing;
  logic mbist_done;
  logic mbist_fail;
  logic [4*NUM_BANKS-1:0] mbist_fail_map;

  logic fabric_start;
  logic fabric_abort;
  logic fabric_write;
  logic [9:0] fabric_addr;
  logic [31:0] fabric_wdata;
  logic fabric_idle;
  logic fabric_done;
  logic [31:0] fabric_rdata;
  logic fabric_config_send;
  logic fabric_config_abort;
  logic [18:0] fabric_config_word;
  logic fabric_config_idle;
  logic fabric_config_busy;
  logic fabric_core_busy;
  logic fabric_core_ready;
  logic access_valid;
  logic access_write;
  logic [9:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic config_take;
  logic [18:0] config_word;
  logic core_busy;
  logic fabric_in_reset;

  // resets
  facc_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  facc_reset_sync u_fabric_reset_sync (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fabric_sync_n)
  );

  // pair ports
  assign pair_valid = {pair3_valid, pair2_valid, pair1_valid, pair0_valid};
  assign pair_data[0] = pair0_data;
  assign pair_data[1] = pair1_data;
  assign pair_data[2] = pair2_data;
  assign pair_data[3] = pair3_data;

  // port handshakes take their reset values with the reset, whatever the state of their registers
  assign pair0_ready = pair_ready[0] && rst_core_sync_n;
  assign pair1_ready = pair_ready[1] && rst_core_sync_n;
  assign pair2_ready = pair_ready[2] && rst_core_sync_n;
  assign pair3_ready = pair_ready[3] && rst_core_sync_n;
  assign import_ready = import_port_ready && rst_core_sync_n;
  assign drain_valid = drain_output_valid && rst_core_sync_n;
  assign ahb_hreadyout = ahb_ready_out || !rst_fabric_sync_n;
  assign ahb_hresp = ahb_response && rst_fabric_sync_n;

  for (genvar port = 0; port < 4; port++) begin : gen_port
    facc_pair_port #(
      .PORT      (port),
      .NUM_BANKS (NUM_BANKS)
    ) u_port (
      .clk           (clk_core),
      .rst_n         (rst_core_sync_n),
      .ports_open    (ports_open),
      .pair_valid    (pair_valid[port]),
      .pair_data     (pair_data[port]),
      .pair_ready    (pair_ready[port]),
      .push_a_hit    (port_push_a_hit[port]),
      .push_b_hit    (port_push_b_hit[port]),
      .push_a_row    (push_a_row[7*port +: 7]),
      .push_b_row    (push_b_row[7*port +: 7]),
      .push_a_data   (push_a_data[128*port +: 128]),
      .push_b_data   (push_b_data[128*port +: 128]),
      .credit_return (port_credit_return[port]),
      .accept        (port_accept[port]),
      .accept_a_hit  (port_accept_a_hit[NUM_BANKS*port +: NUM_BANKS]),
      .accept_b_hit  (port_accept_b_hit[NUM_BANKS*port +: NUM_BANKS]),
      .drop_count    (port_drop_count[2*port +: 2])
    );
  end

  // import port
  facc_import #(
    .NUM_BANKS (NUM_BANKS)
  ) u_import (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .ports_open    (ports_open),
    .import_valid  (import_valid),
    .import_data   (import_data),
    .import_ready  (import_port_ready),
    .push_hit      (import_push_hit),
    .push_row      (import_push_row),
    .push_data     (import_push_data),
    .credit_return (import_credit_return),
    .accept        (import_accept),
    .accept_hit    (import_accept_hit),
    .drop          (import_drop)
  );

  // banks
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    logic [3:0] push_a_hit;
    logic [3:0] push_b_hit;
    logic [3:0] credit_return;

    for (genvar port = 0; port < 4; port++) begin : gen_route
      assign push_a_hit[port] = port_push_a_hit[port][bank];
      assign push_b_hit[port] = port_push_b_hit[port][bank];
      assign port_credit_return[port][bank] = credit_return[port];
    end

    facc_bank #(
      .BANK (bank)
    ) u_bank (
      .clk               (clk_core),
      .rst_n             (rst_core_sync_n),
      .test_scan_en      (test_scan_en),
      .push_a_hit        (push_a_hit),
      .push_b_hit        (push_b_hit),
      .push_a_row        (push_a_row),
      .push_b_row        (push_b_row),
      .push_a_data       (push_a_data),
      .push_b_data       (push_b_data),
      .credit_return     (credit_return),
      .imp_hit           (import_push_hit[bank]),
      .imp_row           (import_push_row),
      .imp_data          (import_push_data),
      .imp_credit_return (import_credit_return[bank]),
      .drain_req         (drain_req[bank]),
      .drain_row         (drain_row),
      .drain_rsp_valid   (drain_rsp_valid[bank]),
      .drain_rsp_row     (drain_rsp_row[7*bank +: 7]),
      .drain_rsp_data    (drain_rsp_data[256*bank +: 256]),
      .force_scale       (force_scale),
      .energy_scale      (energy_scale),
      .wr_valid          (wr_valid[bank]),
      .wr_source         (wr_source[3*bank +: 3]),
      .range_fault       (range_fault[4*bank +: 4]),
      .busy              (bank_busy[bank]),
      .bist_active       (bist_active),
      .bist_ren          (bist_ren),
      .bist_raddr        (bist_raddr),
      .bist_wen          (bist_wen),
      .bist_waddr        (bist_waddr),
      .bist_wdata        (bist_wdata),
      .bist_cmp          (bist_cmp),
      .bist_expect       (bist_expect),
      .bist_clear        (bist_clear),
      .bist_fail         (bist_fail[4*bank +: 4])
    );
  end

  // fence and drain
  facc_fence #(
    .NUM_BANKS (NUM_BANKS)
  ) u_fence (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .port_accept       (port_accept),
    .port_accept_a_hit (port_accept_a_hit),
    .port_accept_b_hit (port_accept_b_hit),
    .import_accept     (import_accept),
    .import_accept_hit (import_accept_hit),
    .wr_valid          (wr_valid),
    .wr_source         (wr_source),
    .snapshot          (drain_start),
    .fence_done        (fence_done),
    .empty             (fence_empty)
  );

  facc_drain #(
    .NUM_BANKS (NUM_BANKS)
  ) u_drain (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .test_scan_en    (test_scan_en),
    .start           (drain_start),
    .fence_done      (fence_done),
    .drain_req       (drain_req),
    .drain_row       (drain_row),
    .drain_rsp_valid (drain_rsp_valid),
    .drain_rsp_row   (drain_rsp_row),
    .drain_rsp_data  (drain_rsp_data),
    .drain_valid     (drain_output_valid),
    .drain_data      (drain_data),
    .drain_ready     (drain_ready),
    .busy            (drain_busy),
    .taken           (drain_taken)
  );

  // memory test and clear
  facc_mbist #(
    .NUM_BANKS (NUM_BANKS)
  ) u_mbist (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .start       (bist_start),
    .clear_start (1'b0),
    .bist_active (bist_active),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .busy        (mbist_busy),
    .clearing    (mbist_clearing),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .fail_map    (mbist_fail_map)
  );

  assign test_bist_done = mbist_done;
  assign test_bist_fail = mbist_fail;

  facc_sync #(
    .WIDTH (1)
  ) u_bist_pin_sync (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (test_bist_start),
    .q     (bist_pin)
  );

  // registers and the crossing
  facc_core_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_core_regs (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .config_take     (config_take),
    .config_word     (config_word),
    .fabric_in_reset (fabric_in_reset),
    .core_busy       (core_busy),
    .pair_accept     (port_accept),
    .pair_drop_count (port_drop_count),
    .import_accept   (import_accept),
    .import_drop     (import_drop),
    .range_fault     (range_fault),
    .drain_busy      (drain_busy),
    .drain_taken     (drain_taken),
    .fence_empty     (fence_empty),
    .mbist_busy      (mbist_busy),
    .mbist_clearing  (mbist_clearing),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_fail_map  (mbist_fail_map),
    .bist_pin        (bist_pin),
    .ports_open      (ports_open),
    .force_scale     (force_scale),
    .energy_scale    (energy_scale),
    .drain_start     (drain_start),
    .bist_start      (bist_start)
  );

  facc_csr_sync u_csr_sync (
    .clk_fabric          (clk_fabric),
    .rst_fabric_n        (rst_fabric_sync_n),
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_sync_n),
    .fabric_start        (fabric_start),
    .fabric_abort        (fabric_abort),
    .fabric_write        (fabric_write),
    .fabric_addr         (fabric_addr),
    .fabric_wdata        (fabric_wdata),
    .fabric_idle         (fabric_idle),
    .fabric_done         (fabric_done),
    .fabric_rdata        (fabric_rdata),
    .fabric_config_send  (fabric_config_send),
    .fabric_config_abort (fabric_config_abort),
    .fabric_config_word  (fabric_config_word),
    .fabric_config_idle  (fabric_config_idle),
    .fabric_config_busy  (fabric_config_busy),
    .fabric_core_busy    (fabric_core_busy),
    .fabric_core_ready   (fabric_core_ready),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .config_take         (config_take),
    .config_word         (config_word),
    .core_busy           (core_busy),
    .fabric_in_reset     (fabric_in_reset)
  );

  facc_ahb #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ahb (
    .clk                 (clk_fabric),
    .rst_n               (rst_fabric_sync_n),
    .hsel                (ahb_hsel),
    .haddr               (ahb_haddr),
    .htrans              (ahb_htrans),
    .hwrite              (ahb_hwrite),
    .hsize               (ahb_hsize),
    .hburst              (ahb_hburst),
    .hprot               (ahb_hprot),
    .hwdata              (ahb_hwdata),
    .hready              (ahb_hready),
    .hrdata              (ahb_hrdata),
    .hreadyout           (ahb_ready_out),
    .hresp               (ahb_response),
    .fabric_start        (fabric_start),
    .fabric_abort        (fabric_abort),
    .fabric_write        (fabric_write),
    .fabric_addr         (fabric_addr),
    .fabric_wdata        (fabric_wdata),
    .fabric_idle         (fabric_idle),
    .fabric_done         (fabric_done),
    .fabric_rdata        (fabric_rdata),
    .fabric_config_send  (fabric_config_send),
    .fabric_config_abort (fabric_config_abort),
    .fabric_config_word  (fabric_config_word),
    .fabric_config_idle  (fabric_config_idle),
    .fabric_config_busy  (fabric_config_busy),
    .fabric_core_busy    (fabric_core_busy),
    .fabric_core_ready   (fabric_core_ready)
  );

  // chains are stitched by the flow
  assign test_scan_out = '0;

endmodule
