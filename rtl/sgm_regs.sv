// Register slave and clock crossings

module sgm_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_rst_sync_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        shadow_load,
  input  logic        evt_line_error,
  input  logic        evt_pred_underrun,
  input  logic        evt_pred_error,
  output logic [6:0]  cfg_p1,
  output logic [6:0]  cfg_p2,
  output logic [7:0]  cfg_uniqueness
);

  import sgm_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PENALTY = 12'h004;
  localparam logic [11:0] ADDR_UNIQUENESS = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [31:0] ID_VALUE = {24'h53474D, 8'(DISPARITIES)};
  localparam logic [6:0] P2_LIMIT = 7'(P2_MAX);

  // Reset crossings
  logic hreset_pix_n;
  logic pix_reset_hclk_n;
  logic crossing_hclk_rst_n;
  logic crossing_pix_rst_n;

  sgm_reset_sync u_hreset_pix_sync (
    .clk       (pix_clk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hreset_pix_n)
  );

  sgm_reset_sync u_pix_reset_hclk_sync (
    .clk       (hclk),
    .rst_n_in  (pix_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pix_reset_hclk_n)
  );

  // Hold both sides of the configuration crossing while either domain is in reset
  assign crossing_hclk_rst_n = hresetn & pix_reset_hclk_n;
  assign crossing_pix_rst_n = pix_rst_sync_n & hreset_pix_n;

  // Address phase decode
  logic bus_accept;
  logic bus_word;
  logic bus_write;
  logic bus_read;

  assign bus_accept = hsel & hready & htrans[1];
  assign bus_word = (hsize == 3'd2);
  assign bus_write = bus_accept & hwrite & bus_word;
  assign bus_read = bus_accept & ~hwrite;

  // Data phase flags
  logic write_penalty;
  logic write_uniqueness;
  logic write_status;
  logic read_id;
  logic read_penalty;
  logic read_uniqueness;
  logic read_status;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      write_penalty <= 1'b0;
      write_uniqueness <= 1'b0;
      write_status <= 1'b0;
      read_id <= 1'b0;
      read_penalty <= 1'b0;
      read_uniqueness <= 1'b0;
      read_status <= 1'b0;
    end else begin
      hreadyout <= ~bus_read;
      write_penalty <= bus_write & (haddr == ADDR_PENALTY);
      write_uniqueness <= bus_write & (haddr == ADDR_UNIQUENESS);
      write_status <= bus_write & (haddr == ADDR_STATUS);
      read_id <= bus_read & bus_word & (haddr == ADDR_ID);
      read_penalty <= bus_read & bus_word & (haddr == ADDR_PENALTY);
      read_uniqueness <= bus_read & bus_word & (haddr == ADDR_UNIQUENESS);
      read_status <= bus_read & bus_word & (haddr == ADDR_STATUS);
    end
  end

  assign hresp = 1'b0;

  // Clamp penalties, P2 first
  logic [6:0] p2_written;
  logic [6:0] p1_written;

  assign p2_written = (hwdata[14:8] > P2_LIMIT) ? P2_LIMIT : hwdata[14:8];
  assign p1_written = (hwdata[6:0] > p2_written) ? p2_written : hwdata[6:0];

  // Penalty register
  logic       penalty_clk;
  logic [6:0] penalty_p1;
  logic [6:0] penalty_p2;

  sgm_clock_gate u_penalty_gate (
    .clk     (hclk),
    .enable  (write_penalty),
    .scan_en (scan_en),
    .gclk    (penalty_clk)
  );

  always_ff @(posedge penalty_clk or negedge hresetn) begin
    if (!hresetn) begin
      penalty_p1 <= P1_RESET;
      penalty_p2 <= P2_RESET;
    end else begin
      penalty_p1 <= p1_written;
      penalty_p2 <= p2_written;
    end
  end

  // Uniqueness register
  logic       uniqueness_clk;
  logic [7:0] uniqueness_margin;

  sgm_clock_gate u_uniqueness_gate (
    .clk     (hclk),
    .enable  (write_uniqueness),
    .scan_en (scan_en),
    .gclk    (uniqueness_clk)
  );

  always_ff @(posedge uniqueness_clk or negedge hresetn) begin
    if (!hresetn) begin
      uniqueness_margin <= UNIQUENESS_RESET;
    end else begin
      uniqueness_margin <= hwdata[7:0];
    end
  end

  // Status events of the pixel domain
  logic [2:0] pixel_events;
  logic [2:0] status_pending;
  logic [2:0] status_raised;
  logic [2:0] status_send;
  logic       status_req;
  logic       status_ack_synced;
  logic       status_start;

  assign pixel_events = {evt_pred_error, evt_pred_underrun, evt_line_error};
  assign status_raised = status_pending | pixel_events;
  assign status_start = (status_req == status_ack_synced) & (|status_raised);

  // Keep events until a word carries them. The crossing is reset by hresetn
  // alone, so a pixel reset makes no transition on it.
  always_ff @(posedge pix_clk or negedge hreset_pix_n) begin
    if (!hreset_pix_n) begin
      status_pending <= '0;
      status_req <= 1'b0;
    end else begin
      status_pending <= status_start ? '0 : status_raised;
      status_req <= status_req ^ status_start;
    end
  end

  // Status word, held from the request until the acknowledge returns
  logic status_send_clk;

  sgm_clock_gate u_status_send_gate (
    .clk     (pix_clk),
    .enable  (status_start),
    .scan_en (scan_en),
    .gclk    (status_send_clk)
  );

  always_ff @(posedge status_send_clk) begin
    status_send <= status_raised;
  end

  // Take the word on a change of the request
  logic status_req_synced;
  logic status_ack;
  logic status_take;

  sgm_sync u_status_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_req),
    .q     (status_req_synced)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_synced;
    end
  end

  assign status_take = status_req_synced ^ status_ack;

  // Acknowledge back to pix_clk
  sgm_sync u_status_ack_sync (
    .clk   (pix_clk),
    .rst_n (hreset_pix_n),
    .d     (status_ack),
    .q     (status_ack_synced)
  );

  // Sticky status, an event wins over a clear in the same cycle
  logic       status_clk;
  logic [2:0] status_clear;
  logic [2:0] status_flags;

  assign status_clear = {3{write_status}} & hwdata[2:0];

  sgm_clock_gate u_status_gate (
    .clk     (hclk),
    .enable  (write_status | status_take),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk or negedge hresetn) begin
    if (!hresetn) begin
      status_flags <= '0;
    end else begin
      status_flags <= (status_flags & ~status_clear) | (status_send & {3{status_take}});
    end
  end

  // Read data, loaded in the wait state
  logic        read_clk;
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (read_id) begin
      read_word = ID_VALUE;
    end
    if (read_penalty) begin
      read_word = {17'd0, penalty_p2, 1'b0, penalty_p1};
    end
    if (read_uniqueness) begin
      read_word = {24'd0, uniqueness_margin};
    end
    if (read_status) begin
      read_word = {29'd0, status_flags};
    end
  end

  sgm_clock_gate u_read_gate (
    .clk     (hclk),
    .enable  (~hreadyout),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else begin
      hrdata <= read_word;
    end
  end

  // Configuration request, repeated while writes arrive
  logic transfer_req;
  logic transfer_pending;
  logic transfer_ack_synced;
  logic transfer_start;

  assign transfer_start = transfer_pending & ~transfer_req & ~transfer_ack_synced;

  // Reset the pending flag to 1 so that every reset ends with a full transfer
  always_ff @(posedge hclk or negedge crossing_hclk_rst_n) begin
    if (!crossing_hclk_rst_n) begin
      transfer_pending <= 1'b1;
      transfer_req <= 1'b0;
    end else begin
      transfer_pending <= write_penalty | write_uniqueness | (transfer_pending & ~transfer_start);
      if (transfer_start) begin
        transfer_req <= 1'b1;
      end else if (transfer_ack_synced) begin
        transfer_req <= 1'b0;
      end
    end
  end

  // Transfer register, held from the request until the acknowledge
  logic       transfer_clk;
  logic [6:0] transfer_p1;
  logic [6:0] transfer_p2;
  logic [7:0] transfer_uniqueness;

  sgm_clock_gate u_transfer_gate (
    .clk     (hclk),
    .enable  (transfer_start),
    .scan_en (scan_en),
    .gclk    (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_p1 <= penalty_p1;
    transfer_p2 <= penalty_p2;
    transfer_uniqueness <= uniqueness_margin;
  end

  // Request into the pixel domain
  logic transfer_req_synced;
  logic taken_ack;
  logic take;

  sgm_sync u_req_sync (
    .clk   (pix_clk),
    .rst_n (crossing_pix_rst_n),
    .d     (transfer_req),
    .q     (transfer_req_synced)
  );

  assign take = transfer_req_synced & ~taken_ack;

  always_ff @(posedge pix_clk or negedge crossing_pix_rst_n) begin
    if (!crossing_pix_rst_n) begin
      taken_ack <= 1'b0;
    end else begin
      taken_ack <= transfer_req_synced;
    end
  end

  // Acknowledge back to hclk
  sgm_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (crossing_hclk_rst_n),
    .d     (taken_ack),
    .q     (transfer_ack_synced)
  );

  // Take the transfer register without a synchronizer. It is stable from the
  // rise of the request until the acknowledge returns, and the take comes at
  // least two pix_clk periods after that rise.
  logic       taken_clk;
  logic [6:0] taken_p1;
  logic [6:0] taken_p2;
  logic [7:0] taken_uniqueness;

  sgm_clock_gate u_taken_gate (
    .clk     (pix_clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (taken_clk)
  );

  always_ff @(posedge taken_clk or negedge crossing_pix_rst_n) begin
    if (!crossing_pix_rst_n) begin
      taken_p1 <= P1_RESET;
      taken_p2 <= P2_RESET;
      taken_uniqueness <= UNIQUENESS_RESET;
    end else begin
      taken_p1 <= transfer_p1;
      taken_p2 <= transfer_p2;
      taken_uniqueness <= transfer_uniqueness;
    end
  end

  // Shadows, loaded at the stripe's row 4
  logic shadow_clk;

  sgm_clock_gate u_shadow_gate (
    .clk     (pix_clk),
    .enable  (shadow_load),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      cfg_p1 <= P1_RESET;
      cfg_p2 <= P2_RESET;
      cfg_uniqueness <= UNIQUENESS_RESET;
    end else begin
      cfg_p1 <= taken_p1;
      cfg_p2 <= taken_p2;
      cfg_uniqueness <= taken_uniqueness;
    end
  end

endmodule
