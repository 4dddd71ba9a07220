// Configuration from K words on link 0. The link 0 word is captured in a tap
// register of its own, and each configuration K word updates the address or
// a data byte. The data 3 word makes the write, which goes to the top
// registers or, as a registered strobe with a local address, to the
// partitions. Counter clear and status request leave as one-cycle pulses.
module evb_cfg
  import evb_pkg::*;
(
  input  logic                  clk,
  input  logic                  spine_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [15:0]           link_data,
  input  logic                  link_k,
  input  logic                  link_valid,
  output logic [3:0]            cfg_valid,
  output logic [7:0]            cfg_addr,
  output logic [31:0]           cfg_wdata,
  output logic [4:0]            window_k,
  output logic [15:0]           stall_bound,
  output logic [15:0]           timeout_gap,
  output logic                  epoch_preset,
  output logic [EPOCH_BITS-1:0] epoch_value,
  output logic                  status_request,
  output logic                  counter_clear,
  output logic                  busy
);

  logic tap_clk;
  logic tap_valid;
  logic tap_k;
  logic [15:0] tap_word;
  logic [7:0] code;
  logic [7:0] payload;
  logic command;
  logic useful;
  logic write;
  logic clear;
  logic [7:0] address;
  logic [3:0] partition_write;
  logic [7:0] local_address;
  logic [4:0] k_written;
  logic address_load;
  logic cfg_addr_load;
  logic window_k_load;
  logic stall_bound_load;
  logic timeout_gap_load;
  logic address_clk;
  logic cfg_addr_clk;
  logic window_k_clk;
  logic stall_bound_clk;
  logic timeout_gap_clk;

  // link 0 tap
  evb_clock_gate u_tap_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(link_valid || tap_valid),
    .test_enable(scan_en),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_k <= 1'b0;
      tap_word <= '0;
    end else begin
      tap_valid <= link_valid;
      tap_k <= link_k;
      tap_word <= link_data;
    end
  end

  // K word decode
  assign code = tap_word[15:8];
  assign payload = tap_word[7:0];
  assign command = tap_valid && tap_k;
  assign write = command && code == K_CFG_DATA3;
  assign clear = command && code == K_COUNTER_CLEAR;
  assign useful = command && code[7:4] == 4'hC
                  && (code[3:0] <= 4'h4 || code[3:0] == 4'h8 || code[3:0] == 4'h9);

  // address and data bytes, held between writes
  assign address_load = command && code == K_CFG_ADDR;

  evb_clock_gate u_address_gate (
    .clk(spine_clk),
    .rst_n(rst_n),
    .enable(address_load),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else begin
      address <= payload;
    end
  end

  // Each data byte has its own gate and process. The processes write
  // disjoint bits of cfg_wdata, so the register keeps its name and shape.
  for (genvar index = 0; index < 4; index++) begin : g_data_byte
    logic byte_clk;

    evb_clock_gate u_byte_gate (
      .clk(spine_clk),
      .rst_n(rst_n),
      .enable(command && code == K_CFG_DATA0 + 8'(index)),
      .test_enable(scan_en),
      .gated_clk(byte_clk)
    );

    always_ff @(posedge byte_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_wdata[8*index +: 8] <= '0;
      end else begin
        cfg_wdata[8*index +: 8] <= payload;
      end
    end
  end

  assign epoch_value = cfg_wdata[EPOCH_BITS-1:0];

  // partition address map
  always_comb begin
    partition_write = '0;
    local_address = PART_CFG_CLEAR;
    if (address < ADDR_LINK_ENABLE) begin
      partition_write[address[4:3]] = write;
      local_address = {5'b0, address[2:0]};
    end else if (address < ADDR_SILENT_LIMIT) begin
      partition_write[address[1:0]] = write;
      local_address = PART_CFG_ENABLE;
    end else if (address == ADDR_SILENT_LIMIT) begin
      partition_write = {4{write}};
      local_address = PART_CFG_SILENT;
    end
  end

  always_ff @(posedge spine_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= partition_write | {4{clear}};
    end
  end

  // strobe address
  assign cfg_addr_load = clear || partition_write != '0;

  evb_clock_gate u_cfg_addr_gate (
    .clk(spine_clk),
    .rst_n(rst_n),
    .enable(cfg_addr_load),
    .test_enable(scan_en),
    .gated_clk(cfg_addr_clk)
  );

  always_ff @(posedge cfg_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr <= '0;
    end else if (clear) begin
      cfg_addr <= PART_CFG_CLEAR;
    end else begin
      cfg_addr <= local_address;
    end
  end

  // top registers
  always_comb begin
    if (cfg_wdata[4:0] < WINDOW_K_MIN) begin
      k_written = WINDOW_K_MIN;
    end else if (cfg_wdata[4:0] > WINDOW_K_MAX) begin
      k_written = WINDOW_K_MAX;
    end else begin
      k_written = cfg_wdata[4:0];
    end
  end

  assign window_k_load = write && address == ADDR_WINDOW_K;
  assign stall_bound_load = write && address == ADDR_STALL_BOUND;
  assign timeout_gap_load = write && address == ADDR_TIMEOUT_GAP;

  evb_clock_gate u_window_k_gate (
    .clk(spine_clk),
    .rst_n(rst_n),
    .enable(window_k_load),
    .test_enable(scan_en),
    .gated_clk(window_k_clk)
  );

  always_ff @(posedge window_k_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_k <= WINDOW_K_RESET;
    end else begin
      window_k <= k_written;
    end
  end

  evb_clock_gate u_stall_bound_gate (
    .clk(spine_clk),
    .rst_n(rst_n),
    .enable(stall_bound_load),
    .test_enable(scan_en),
    .gated_clk(stall_bound_clk)
  );

  always_ff @(posedge stall_bound_clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_bound <= STALL_BOUND_RESET;
    end else begin
      stall_bound <= cfg_wdata[15:0];
    end
  end

  evb_clock_gate u_timeout_gap_gate (
    .clk(spine_clk),
    .rst_n(rst_n),
    .enable(timeout_gap_load),
    .test_enable(scan_en),
    .gated_clk(timeout_gap_clk)
  );

  always_ff @(posedge timeout_gap_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_gap <= TIMEOUT_GAP_RESET;
    end else begin
      timeout_gap <= cfg_wdata[15:0];
    end
  end

  // pulses
  always_ff @(posedge spine_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_preset <= 1'b0;
      status_request <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      epoch_preset <= write && address == ADDR_EPOCH_PRESET;
      status_request <= command && code == K_STATUS_REQ;
      counter_clear <= clear;
    end
  end

  assign busy = useful || cfg_valid != '0 || epoch_preset || status_request || counter_clear;

endmodule
