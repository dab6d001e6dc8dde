// Read-return credits, tracker entries and read-return slots in use over the bench's measurement window.
`timescale 1ns/1ps
module ha_occupancy;

  longint cycles = 0;
  longint credit_sum = 0;
  longint entry_sum = 0;
  longint slot_sum = 0;
  int     credit_max = 0;
  int     entry_max = 0;
  int     slot_max = 0;
  bit     was_measuring = 1'b0;
  bit     reported = 1'b0;

  // SAMPLES
  // Taken on the falling edge of uclk, between the design's updates, while
  // the bench counts beats for its figure. A credit is taken when a read is
  // picked and a slot only when its data returns from memory.
  always @(negedge home_agent_tb.dut.uclk) begin
    int credits;
    int entries;
    int slots;
    if (home_agent_tb.env.measuring) begin
      credits = home_agent_tb.dut.RR_SLOTS - int'(home_agent_tb.dut.u_tracker.rr_credit);
      entries = $countones(home_agent_tb.dut.u_tracker.valid);
      slots = home_agent_tb.dut.RR_SLOTS - int'(home_agent_tb.dut.u_data_buffers.rr_free_count);
      cycles++;
      credit_sum += credits;
      entry_sum += entries;
      slot_sum += slots;
      if (credits > credit_max) credit_max = credits;
      if (entries > entry_max) entry_max = entries;
      if (slots > slot_max) slot_max = slots;
    end else if (was_measuring && !reported) begin
      report();
    end
    was_measuring = home_agent_tb.env.measuring;
  end

  // REPORT
  function automatic void report();
    reported = 1'b1;
    $display("OCCUPANCY window %0d cycles, %0d read-return slots, %0d entries", cycles,
             home_agent_tb.dut.RR_SLOTS, home_agent_tb.dut.N_ENTRIES);
    $display("OCCUPANCY credits_in_use mean %0.2f max %0d", real'(credit_sum) / real'(cycles), credit_max);
    $display("OCCUPANCY entries_in_use mean %0.2f max %0d", real'(entry_sum) / real'(cycles), entry_max);
    $display("OCCUPANCY slots_in_use mean %0.2f max %0d", real'(slot_sum) / real'(cycles), slot_max);
  endfunction

endmodule
