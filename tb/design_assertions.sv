// Design invariant assertions
//
// Checks the invariants that the result collector and the skid buffers rely
// on, from inside the design, so that tb/attn_top_tb.sv stays a black-box
// bench. The bind at the end of this file places the checker in the bench,
// and the checker reaches the design by hierarchical names. Build with
// --assert, or the checks are compiled out.
//
// With DESIGN_ASSERTIONS_FAULTS defined, the plusarg +design_fault=NAME
// breaks the property of assertion NAME once, by forcing a design signal,
// so that you can see the assertion fire.

`timescale 1ns/1ps

module design_assertions;

  // Name the collector signals
  wire       clk = attn_top_tb.dut.u_result_collect.clk;
  wire       collect_reset_n = attn_top_tb.dut.u_result_collect.rst_n;
  wire [7:0] lane_valid = attn_top_tb.dut.u_result_collect.lane_result_valid;
  wire [7:0] lane_ready = attn_top_tb.dut.u_result_collect.lane_result_ready;
  wire [7:0] lane_last = attn_top_tb.dut.u_result_collect.lane_result_last;
  wire [2:0] grant = attn_top_tb.dut.u_result_collect.grant;
  wire       serving = attn_top_tb.dut.u_result_collect.serving;
  wire       result_end = attn_top_tb.dut.u_result_collect.result_end;

  // Decode the grant and a taken lane beat
  wire [7:0] grant_ready = serving ? (8'd1 << grant) : 8'd0;
  wire       beat_taken = |(lane_valid & lane_ready);

  // Name the skid buffer signals, one bit or word per instance
  localparam integer SKIDS = 3;
  localparam integer SKID_COLLECT = 0;
  localparam integer SKID_ROW = 1;
  localparam integer SKID_REQUEST = 2;

  wire [SKIDS-1:0] skid_reset_n = {
    attn_top_tb.dut.u_scheduler.u_request_skid.rst_n,
    attn_top_tb.dut.u_row_stage.u_skid.rst_n,
    attn_top_tb.dut.u_result_collect.u_skid.rst_n
  };
  wire [SKIDS-1:0] skid_in_ready = {
    attn_top_tb.dut.u_scheduler.u_request_skid.in_ready,
    attn_top_tb.dut.u_row_stage.u_skid.in_ready,
    attn_top_tb.dut.u_result_collect.u_skid.in_ready
  };
  wire [SKIDS-1:0] skid_full = {
    attn_top_tb.dut.u_scheduler.u_request_skid.skid_valid,
    attn_top_tb.dut.u_row_stage.u_skid.skid_valid,
    attn_top_tb.dut.u_result_collect.u_skid.skid_valid
  };
  wire [SKIDS-1:0] skid_out_valid = {
    attn_top_tb.dut.u_scheduler.u_request_skid.out_valid,
    attn_top_tb.dut.u_row_stage.u_skid.out_valid,
    attn_top_tb.dut.u_result_collect.u_skid.out_valid
  };
  wire [SKIDS-1:0] skid_out_ready = {
    attn_top_tb.dut.u_scheduler.u_request_skid.out_ready,
    attn_top_tb.dut.u_row_stage.u_skid.out_ready,
    attn_top_tb.dut.u_result_collect.u_skid.out_ready
  };

  // Widen every output word to the collector's 129 bits
  wire [128:0] skid_out_data [0:SKIDS-1];
  assign skid_out_data[SKID_COLLECT] = attn_top_tb.dut.u_result_collect.u_skid.out_data;
  assign skid_out_data[SKID_ROW] = {1'b0, attn_top_tb.dut.u_row_stage.u_skid.out_data};
  assign skid_out_data[SKID_REQUEST] = {97'd0, attn_top_tb.dut.u_scheduler.u_request_skid.out_data};

  // Name a skid buffer instance
  function automatic string skid_name(input integer index);
    case (index)
      SKID_COLLECT: skid_name = "u_result_collect.u_skid";
      SKID_ROW: skid_name = "u_row_stage.u_skid";
      default: skid_name = "u_scheduler.u_request_skid";
    endcase
  endfunction

  // Report a failed assertion and stop the run. Verilator already stops at
  // the first $error, and the $fatal stops a simulator that does not.
  task automatic fail(input string name, input string detail);
    $error("design assertion %s failed at %0.3f ns: %s", name, $realtime, detail);
    $fatal(1, "design assertion %s failed", name);
  endtask

  // Check the collector
  always @(posedge clk) begin
    if (collect_reset_n) begin
      collect_ready_onehot: assert ($onehot0(lane_ready))
      else
        fail("collect_ready_onehot",
             $sformatf("lane_result_ready = %b has more than one bit set", lane_ready));

      collect_ready_grant: assert (lane_ready == 8'd0 || lane_ready == grant_ready)
      else
        fail("collect_ready_grant",
             $sformatf("lane_result_ready = %b, serving = %b, grant = %0d",
                       lane_ready, serving, grant));

      if (beat_taken) begin
        collect_end_last: assert (result_end == lane_last[grant])
        else
          fail("collect_end_last",
               $sformatf("result_end = %b, lane_result_last[%0d] = %b on a taken beat",
                         result_end, grant, lane_last[grant]));
      end
    end
  end

  // Hold each skid buffer's output of the last stalled cycle
  reg [SKIDS-1:0] skid_stalled;
  reg [128:0]     skid_held_data [0:SKIDS-1];
  integer         index;

  always @(posedge clk) begin
    for (index = 0; index < SKIDS; index = index + 1) begin
      skid_stalled[index] <= skid_reset_n[index] & skid_out_valid[index] & ~skid_out_ready[index];
      skid_held_data[index] <= skid_out_data[index];
    end
  end

  // Check the skid buffers
  integer check;

  always @(posedge clk) begin
    for (check = 0; check < SKIDS; check = check + 1) begin
      if (skid_reset_n[check]) begin
        skid_ready_full: assert (!(skid_in_ready[check] && skid_full[check]))
        else
          fail("skid_ready_full",
               $sformatf("%s has in_ready high with its skid bank full", skid_name(check)));

        if (skid_stalled[check]) begin
          skid_output_held: assert (skid_out_valid[check] && skid_out_data[check] == skid_held_data[check])
          else
            fail("skid_output_held",
                 $sformatf("%s changed its output while stalled, out_valid = %b, out_data %h to %h",
                           skid_name(check), skid_out_valid[check],
                           skid_held_data[check], skid_out_data[check]));
        end
      end
    end
  end

  // Count the cycles where each property was live
  integer live_cycles = 0;
  integer taken_beats = 0;
  integer taken_last_beats = 0;
  integer stalled_cycles [0:SKIDS-1] = '{0, 0, 0};
  integer full_cycles [0:SKIDS-1] = '{0, 0, 0};
  integer count;

  always @(posedge clk) begin
    if (collect_reset_n) begin
      live_cycles <= live_cycles + 1;
      taken_beats <= taken_beats + (beat_taken ? 1 : 0);
      taken_last_beats <= taken_last_beats + ((beat_taken && result_end) ? 1 : 0);
    end
    for (count = 0; count < SKIDS; count = count + 1) begin
      stalled_cycles[count] <= stalled_cycles[count] + (skid_stalled[count] ? 1 : 0);
      full_cycles[count] <= full_cycles[count] + ((skid_reset_n[count] && skid_full[count]) ? 1 : 0);
    end
  end

  // Print the counts after the bench's last line. The line starts with "- "
  // like the simulator's closing lines, which the pass rule of
  // tests/run_bench.sh reads past.
  final begin
    $display("- design_assertions: %0d cycles, %0d taken beats, %0d last beats, stalled %0d %0d %0d, skid full %0d %0d %0d (collect, row, request)",
             live_cycles, taken_beats, taken_last_beats,
             stalled_cycles[SKID_COLLECT], stalled_cycles[SKID_ROW], stalled_cycles[SKID_REQUEST],
             full_cycles[SKID_COLLECT], full_cycles[SKID_ROW], full_cycles[SKID_REQUEST]);
  end

`ifdef DESIGN_ASSERTIONS_FAULTS
  // Break one property by forcing a design signal for one cycle. Each fault
  // waits for a cycle where its property is live, forces on the falling
  // edge and releases on the next falling edge, so the checks see the
  // forced value at the rising edge between.
  string  fault;
  reg [7:0]   fault_ready;
  reg         fault_end;
  reg [128:0] fault_data;

  initial begin
    if (!$value$plusargs("design_fault=%s", fault))
      fault = "none";
    $display("design_assertions: fault %s", fault);

    case (fault)
      "none": begin
      end

      // Raise a second lane ready beside the granted one
      "collect_ready_onehot": begin
        do @(negedge clk); while (!(collect_reset_n && lane_ready != 8'd0));
        fault_ready = lane_ready | {lane_ready[6:0], lane_ready[7]};
        force attn_top_tb.dut.u_result_collect.lane_result_ready = fault_ready;
        $display("design_assertions: forced lane_result_ready to %b", fault_ready);
        @(negedge clk);
        release attn_top_tb.dut.u_result_collect.lane_result_ready;
      end

      // Move the one ready to the lane after the granted one
      "collect_ready_grant": begin
        do @(negedge clk); while (!(collect_reset_n && lane_ready != 8'd0));
        fault_ready = {lane_ready[6:0], lane_ready[7]};
        force attn_top_tb.dut.u_result_collect.lane_result_ready = fault_ready;
        $display("design_assertions: forced lane_result_ready to %b", fault_ready);
        @(negedge clk);
        release attn_top_tb.dut.u_result_collect.lane_result_ready;
      end

      // Invert result_end on a taken beat
      "collect_end_last": begin
        do @(negedge clk); while (!(collect_reset_n && beat_taken));
        fault_end = ~lane_last[grant];
        force attn_top_tb.dut.u_result_collect.result_end = fault_end;
        $display("design_assertions: forced result_end to %b", fault_end);
        @(negedge clk);
        release attn_top_tb.dut.u_result_collect.result_end;
      end

      // Fill the row stage's skid bank while its ready is high
      "skid_ready_full": begin
        do @(negedge clk); while (!(skid_reset_n[SKID_ROW] && skid_in_ready[SKID_ROW]));
        force attn_top_tb.dut.u_row_stage.u_skid.skid_valid = 1'b1;
        $display("design_assertions: forced u_row_stage.u_skid.skid_valid to 1");
        @(negedge clk);
        release attn_top_tb.dut.u_row_stage.u_skid.skid_valid;
      end

      // Change the collector's port word in a stalled cycle
      "skid_output_held": begin
        do @(negedge clk); while (!(skid_reset_n[SKID_COLLECT] && skid_stalled[SKID_COLLECT]));
        fault_data = ~attn_top_tb.dut.u_result_collect.u_skid.main_data;
        force attn_top_tb.dut.u_result_collect.u_skid.main_data = fault_data;
        $display("design_assertions: forced u_result_collect.u_skid.main_data to %h", fault_data);
        @(negedge clk);
        release attn_top_tb.dut.u_result_collect.u_skid.main_data;
      end

      default:
        $fatal(1, "design_assertions: unknown fault %s", fault);
    endcase
  end
`endif

endmodule

// Place the checker in the bench
bind attn_top_tb design_assertions u_design_assertions ();
