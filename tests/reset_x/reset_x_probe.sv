`timescale 1ns/1ps

module reset_x_probe #(
  parameter string NAME = "",
  parameter int    WIDTH = 1,
  parameter bit    LOW_IN_RESET = 1'b1,
  parameter bit    RISES = 1'b0
) (
  input logic             clock,
  input logic             reset_n,
  input logic [WIDTH-1:0] value
);

  // a port register is loaded on the edge and settles within this time
  localparam real SETTLE_NS = 1.0;

  int  samples = 0;
  int  unknown = 0;
  int  high_in_reset = 0;
  int  between_edges = 0;
  int  shown = 0;
  int  releases = 0;
  int  rises = 0;
  bit  risen = 1'b0;
  int  held = 0;
  int  released = 0;
  bit  armed = 1'b0;
  real last_edge = -1.0e6;

  // edges counted from the last assertion and from the last release of the pin
  always @(negedge reset_n) begin
    held = 0;
    armed = 1'b1;
  end

  always @(posedge reset_n) begin
    released = 0;
    if (armed)
      releases = releases + 1;
    risen = 1'b0;
  end

  always @(posedge clock) begin
    last_edge = $realtime;
    if (reset_n !== 1'b1)
      held = held + 1;
    else
      released = released + 1;
  end

  task automatic note(input string what);
    if (shown < 3)
      $display("  %s %s at %0.3f ns (%s)", NAME, what, $realtime, reset_x_tb.phase);
    shown = shown + 1;
  endtask

  // sample half a cycle after the edge
  always @(negedge clock) begin
    if (armed && (held >= 1 || reset_n === 1'b1)) begin
      samples = samples + 1;
      if ((^value) === 1'bx) begin
        unknown = unknown + 1;
        note($sformatf("is %b", value));
      end else if (LOW_IN_RESET && (reset_n !== 1'b1 || released <= 2) && value !== '0) begin
        high_in_reset = high_in_reset + 1;
        note($sformatf("is %b in reset", value));
      end else if (reset_n === 1'b1 && value !== '0 && !risen) begin
        risen = 1'b1;
        rises = rises + 1;
      end
    end
  end

  always @(value) begin
    $display("- %0.3f ns %s %b", $realtime, NAME, value);
    if ($realtime > 0.0 && $realtime - last_edge > SETTLE_NS) begin
      between_edges = between_edges + 1;
      note($sformatf("changed to %b between edges", value));
    end
  end

  function automatic int failures();
    return unknown + high_in_reset + between_edges + (samples == 0) + (RISES && rises != releases);
  endfunction

  task automatic report();
    if (RISES)
      $display("%-20s %8d %8d %8d %8d %6d/%0d   %s", NAME, samples, unknown, high_in_reset, between_edges, rises,
               releases, failures() == 0 ? "pass" : "FAIL");
    else
      $display("%-20s %8d %8d %8d %8d %8s   %s", NAME, samples, unknown, high_in_reset, between_edges, "-",
               failures() == 0 ? "pass" : "FAIL");
  endtask

endmodule
