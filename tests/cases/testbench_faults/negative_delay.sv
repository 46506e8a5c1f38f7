// A delay that evaluates below zero ends the run with "Missed a time slot?" in the simulator.
module negative_delay;
  real lead;

  initial begin
    #5.0;
    lead = -1.9;
    #(lead);
    $display("resumed at %0t", $realtime);
    $finish;
  end
endmodule
