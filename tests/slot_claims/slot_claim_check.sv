// Slot claims of the row writer

`timescale 1ns/1ps

module slot_claim_check (
  input wire        clk,
  input wire        reset,
  input wire        accept,
  input wire        claim,
  input wire [4:0]  beat_index,
  input wire [5:0]  beat_slot,
  input wire [63:0] slot_busy
);

  int       misses = 0;
  int       claims = 0;
  bit       accepted = 1'b0;
  bit [5:0] accepted_slot;

  always @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
    end else begin
      // Claim a slot at the first beat of its row, and only then
      if (accept && claim != (beat_index == 5'd0)) begin
        misses++;
        if (misses <= 10)
          $error("slot claim: beat %0d of the row in slot %0d %s", beat_index, beat_slot,
                 claim ? "claimed its slot again" : "did not claim its slot");
      end
      claims += claim;

      // Keep the slot of an accepted beat busy, since the beat's words are still queued
      if (accepted && !slot_busy[accepted_slot]) begin
        misses++;
        if (misses <= 10)
          $error("slot claim: slot %0d released in the cycle that it accepted a beat", accepted_slot);
      end
      accepted <= accept;
      accepted_slot <= beat_slot;
    end
  end

  final begin
    $display("SLOT CLAIMS %0d claims, %0d misses", claims, misses);
  end

endmodule

bind row_writer slot_claim_check u_slot_claim_check (
  .clk        (clk),
  .reset      (reset),
  .accept     (accept),
  .claim      (claim),
  .beat_index (beat_index),
  .beat_slot  (beat_slot),
  .slot_busy  (slot_busy)
);
