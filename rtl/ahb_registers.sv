// AHB-Lite registers

module ahb_registers #(
  parameter int CALENDAR_DEPTH = 48
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic [31:0] latency,
  input  logic        report_valid,
  input  logic [66:0] report_status,
  output logic        irq
);

  localparam logic [5:0] ID_WORD = 6'h00;
  localparam logic [5:0] CONTROL_WORD = 6'h01;
  localparam logic [5:0] LATENCY_WORD = 6'h02;
  localparam logic [5:0] STATUS_WORD = 6'h03;
  localparam logic [5:0] LATE_COUNT_WORD = 6'h04;
  localparam logic [5:0] DUPLICATE_COUNT_WORD = 6'h05;
  localparam logic [5:0] DEPTH_WORD = 6'h06;

  localparam logic [31:0] BLOCK_ID = 32'h4D49_5132;
  localparam logic [31:0] LATENCY_RESET = 32'h2018_1008;

  // The slave never waits and never fails.
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // register the address phase
  logic       transfer;
  logic       data_phase_write;
  logic [5:0] data_phase_word;

  assign transfer = hsel && hready && htrans[1];

  // find the byte lanes of the transfer
  // A size over a word or an address not aligned to its size is illegal and selects no lane, so it writes nothing.
  logic [3:0] transfer_lanes;

  always_comb begin
    case (hsize)
      3'd0: transfer_lanes = 4'b0001 << haddr[1:0];
      3'd1: transfer_lanes = haddr[0] ? 4'b0000 : (haddr[1] ? 4'b1100 : 4'b0011);
      3'd2: transfer_lanes = (haddr[1:0] == 2'b00) ? 4'b1111 : 4'b0000;
      default: transfer_lanes = 4'b0000;
    endcase
  end

  logic [3:0] data_phase_lanes;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_phase_write <= 1'b0;
      data_phase_lanes <= '0;
      data_phase_word <= ID_WORD;
    end else begin
      data_phase_write <= transfer && hwrite;
      data_phase_lanes <= (transfer && hwrite) ? transfer_lanes : 4'b0000;
      if (transfer) begin
        data_phase_word <= haddr[7:2];
      end
    end
  end

  // decode the write
  // CONTROL and STATUS have fields in byte 0 alone.
  logic write_control;
  logic write_latency;
  logic write_status;

  assign write_control = data_phase_write && (data_phase_word == CONTROL_WORD) && data_phase_lanes[0];
  assign write_latency = data_phase_write && (data_phase_word == LATENCY_WORD);
  assign write_status = data_phase_write && (data_phase_word == STATUS_WORD) && data_phase_lanes[0];

  // control and latency
  logic [1:0] interrupt_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      interrupt_enable <= '0;
    end else if (write_control) begin
      interrupt_enable <= hwdata[1:0];
    end
  end

  logic latency_clk;

  clock_gate u_latency_gate (
    .clk(clk),
    .enable(reset || write_latency),
    .test_enable(scan_en),
    .gated_clk(latency_clk)
  );

  always_ff @(posedge latency_clk) begin
    if (reset) begin
      latency <= LATENCY_RESET;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (data_phase_lanes[lane]) begin
          latency[8*lane +: 8] <= hwdata[8*lane +: 8];
        end
      end
    end
  end

  // take the status report
  logic        report_configured;
  logic        report_duplicate_event;
  logic        report_late_event;
  logic [15:0] report_duplicate;
  logic [15:0] report_late;
  logic [31:0] report_latency;

  assign report_configured = report_status[66];
  assign report_duplicate_event = report_status[65];
  assign report_late_event = report_status[64];
  assign report_duplicate = report_status[63:48];
  assign report_late = report_status[47:32];
  assign report_latency = report_status[31:0];

  logic        report_seen;
  logic        core_configured;
  logic [15:0] late_count;
  logic [15:0] duplicate_count;
  logic [31:0] applied_latency;

  logic report_clk;

  clock_gate u_report_gate (
    .clk(clk),
    .enable(reset || report_valid),
    .test_enable(scan_en),
    .gated_clk(report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (reset) begin
      report_seen <= 1'b0;
      core_configured <= 1'b0;
      late_count <= '0;
      duplicate_count <= '0;
      applied_latency <= '0;
    end else begin
      report_seen <= 1'b1;
      core_configured <= report_configured;
      late_count <= report_late;
      duplicate_count <= report_duplicate;
      applied_latency <= report_latency;
    end
  end

  // update the sticky bits
  logic late_set;
  logic duplicate_set;
  logic late;
  logic duplicate;
  logic current;

  // A report sets a bit on an event since the last report, which counts stopped at 65,535 still carry, or on a
  // count that changed to a value other than 0, which after a fabric reset is every count that is not 0.
  assign late_set = report_valid && (report_late_event
                                     || ((report_late != late_count) && (report_late != '0)));
  assign duplicate_set = report_valid && (report_duplicate_event
                                          || ((report_duplicate != duplicate_count) && (report_duplicate != '0)));

  always_ff @(posedge clk) begin
    if (reset) begin
      late <= 1'b0;
      duplicate <= 1'b0;
    end else begin
      late <= late_set || (late && !(write_status && hwdata[1]));
      duplicate <= duplicate_set || (duplicate && !(write_status && hwdata[2]));
    end
  end

  // The core holds LATENCY only once it has applied a snapshot of it; its latency after a reset is no value of the
  // register.
  assign current = report_seen && core_configured && (applied_latency == latency);

  // raise the interrupt
  always_ff @(posedge clk) begin
    if (reset) begin
      irq <= 1'b0;
    end else begin
      irq <= (late && interrupt_enable[0]) || (duplicate && interrupt_enable[1]);
    end
  end

  // read the data phase word
  always_comb begin
    case (data_phase_word)
      ID_WORD: hrdata = BLOCK_ID;
      CONTROL_WORD: hrdata = {30'b0, interrupt_enable};
      LATENCY_WORD: hrdata = latency;
      STATUS_WORD: hrdata = {29'b0, duplicate, late, current};
      LATE_COUNT_WORD: hrdata = {16'b0, late_count};
      DUPLICATE_COUNT_WORD: hrdata = {16'b0, duplicate_count};
      DEPTH_WORD: hrdata = {24'b0, 8'(CALENDAR_DEPTH)};
      default: hrdata = '0;
    endcase
  end

  // Burst, protection, the sequential flag and the undecoded address bits are not used.
  logic unused_inputs;
  assign unused_inputs = ^{hburst, hprot, htrans[0], haddr[31:8]};

endmodule
