// APB slave and configuration with its clock-domain crossing. The register
// file runs in apb_clk. A commit or an APB reset flips a request toggle,
// which reaches clk through a synchronizer; apply_request is high while it
// differs from the core's acknowledge toggle, after a core reset until the
// reload is done, and after an APB reset until a copy has run with no APB
// reset in sight. The committed set can still change while apply_request is
// high, by an APB reset or by a commit that lands in a core reset or its
// reload; the core then copies it again before any job uses it (Carnotite-PHMM
// specification, Resets). The acknowledge toggle, core_ready and one toggle
// per error kind go back through synchronizers into apb_clk, and each error
// toggle is returned to clk before it may flip again.
module phmm_apb_config (
  input  logic         apb_clk,
  input  logic         apb_rst,
  input  logic         scan_en,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         clk,
  input  logic         rst,
  output logic [589:0] cfg_pulse,
  output logic [767:0] cfg_trans,
  output logic         apply_request,
  input  logic         apply_done,
  input  logic         core_ready,
  input  logic [3:0]   error_event
);

  // apb_clk to clk
  logic request;
  logic request_sync;
  logic apb_reset_sync;

  phmm_sync2 u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  phmm_sync2 u_apb_reset_sync (
    .clk (clk),
    .d   (apb_rst),
    .q   (apb_reset_sync)
  );

  // Acknowledge toggle. It is cleared by the APB reset alone, which gives
  // the handshake a defined start, and the APB reset keeps its request
  // raised on the other side.
  logic acknowledge_q;
  logic reload_pending_q;
  logic [3:0] apb_reset_age_q;
  logic apb_reset_fresh;
  logic apb_reset_seen_q;
  logic recopy_pending_q;
  logic copy_clean;
  logic request_pending;
  logic acknowledge_take;

  assign request_pending = request_sync ^ acknowledge_q;

  // The reload after a core reset counts as a request of its own, so the
  // core reads the committed set only while apply_request is high. A commit
  // that slipped in before the core reset was seen in apb_clk stays pending
  // past the reload and is applied once more. The request falls with
  // apply_done already, so that the core does not read the old request in
  // the cycle before the toggle flips.
  assign apply_request = (request_pending | reload_pending_q | recopy_pending_q | apb_reset_sync) & ~apply_done;

  // An APB reset changes the committed set once, at the first apb_clk edge
  // after apb_rst rises. apb_reset_sync rises one to three clk cycles after
  // apb_rst, so the change falls within its first 15 cycles (fresh) for an
  // apb_clk period of 2 to 15 clk periods. A copy is clean when no fresh
  // reset was in sight from the last apply_done to this one. A reset that
  // rises in the two cycles the core holds after the copy keeps the request
  // up through apb_reset_sync instead. A core reset restarts the count, so
  // that it never holds an unknown value.
  always_ff @(posedge clk) begin
    if (rst | ~apb_reset_sync) begin
      apb_reset_age_q <= '0;
    end else if (apb_reset_age_q != 4'd15) begin
      apb_reset_age_q <= apb_reset_age_q + 4'd1;
    end
  end

  assign apb_reset_fresh = apb_reset_sync & (apb_reset_age_q != 4'd15);
  assign copy_clean = ~apb_reset_seen_q & ~apb_reset_fresh;

  // Only a clean copy is acknowledged, so the core applies the set once more.
  assign acknowledge_take = apply_done & request_pending & ~reload_pending_q & copy_clean;

  always_ff @(posedge clk) begin
    if (apb_reset_sync) begin
      acknowledge_q <= 1'b0;
    end else if (acknowledge_take) begin
      acknowledge_q <= ~acknowledge_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reload_pending_q <= 1'b1;
    end else if (apply_done) begin
      reload_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (apb_reset_fresh) begin
      apb_reset_seen_q <= 1'b1;
    end else if (rst | apply_done) begin
      apb_reset_seen_q <= 1'b0;
    end
  end

  // Copy owed after an APB reset. The request toggles are unsettled for a
  // few apb_clk cycles after the reset clears the acknowledge, so this flag,
  // not request_pending, keeps apply_request high until a clean copy.
  always_ff @(posedge clk) begin
    if (apb_reset_fresh) begin
      recopy_pending_q <= 1'b1;
    end else if (rst | (apply_done & copy_clean)) begin
      recopy_pending_q <= 1'b0;
    end
  end

  // Error toggles, one per kind. A toggle flips again only once apb_clk
  // has returned its last value, and events in between are kept as
  // pending, so that no two flips fall inside one apb_clk sample. The
  // toggles are cleared by the APB reset alone, because a core reset keeps
  // ERRORS and a toggle that fell would read as an event.
  logic [3:0] error_toggle_q;
  logic [3:0] error_pending_q;
  logic [3:0] error_returned;
  logic [3:0] error_free;
  logic [3:0] error_new;

  assign error_free = ~(error_toggle_q ^ error_returned);
  assign error_new = error_pending_q | (error_event & {4{~rst}});

  always_ff @(posedge clk) begin
    if (apb_reset_sync) begin
      error_toggle_q <= '0;
      error_pending_q <= '0;
    end else begin
      error_toggle_q <= error_toggle_q ^ (error_new & error_free);
      error_pending_q <= error_new & ~error_free;
    end
  end

  logic core_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= core_ready;
    end
  end

  // clk to apb_clk
  logic       acknowledge_sync;
  logic       core_ready_sync;
  logic [3:0] error_sync;
  logic [3:0] error_seen_q;
  logic [3:0] error_apb;

  phmm_sync2 u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  phmm_sync2 u_core_ready_sync (
    .clk (apb_clk),
    .d   (core_ready_q),
    .q   (core_ready_sync)
  );

  for (genvar e = 0; e < 4; e++) begin : g_error
    phmm_sync2 u_error_sync (
      .clk (apb_clk),
      .d   (error_toggle_q[e]),
      .q   (error_sync[e])
    );
  end

  always_ff @(posedge apb_clk) begin
    error_seen_q <= error_sync;
  end

  assign error_apb = error_sync ^ error_seen_q;

  // error toggles seen, back to clk
  for (genvar e = 0; e < 4; e++) begin : g_error_return
    phmm_sync2 u_error_return_sync (
      .clk (clk),
      .d   (error_seen_q[e]),
      .q   (error_returned[e])
    );
  end

  // register file
  phmm_apb_registers u_registers (
    .apb_clk     (apb_clk),
    .apb_rst     (apb_rst),
    .scan_en     (scan_en),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .core_ready  (core_ready_sync),
    .acknowledge (acknowledge_sync),
    .error_event (error_apb),
    .request     (request),
    .cfg_pulse   (cfg_pulse),
    .cfg_trans   (cfg_trans)
  );

endmodule
