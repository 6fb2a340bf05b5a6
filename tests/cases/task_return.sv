module task_return;
  int samples = 0;
  bit checking = 0;

  // Icarus 12 rejects a return in a task, which the four-state testbench uses.
  task automatic sample();
    if (!checking) return;
    samples++;
  endtask

  initial begin
    sample();
    checking = 1;
    sample();
    sample();
    if (samples == 2) $display("CASE PASS");
    else $display("CASE FAIL: %0d samples, expected 2", samples);
    $finish;
  end
endmodule
