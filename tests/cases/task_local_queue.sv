module task_local_queue;
  logic clock = 0;
  int writes = 0;
  int errors = 0;

  always #5 clock = ~clock;

  task automatic write_one(input int value);
    @(posedge clock);
    writes++;
  endtask

  task automatic write_list(input int count);
    int values[$];
    for (int i = 0; i < count; i++) values.push_back(i);
    foreach (values[i]) write_one(values[i]);
  endtask

  // Built by Verilator 5.032, write_list keeps its queue from one round to the next.
  task automatic write_rounds(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      int first_write;
      first_write = writes;
      write_list(2);
      if (writes - first_write != 2) begin
        $display("CASE FAIL: round %0d made %0d writes, expected 2", round, writes - first_write);
        errors++;
      end
    end
  endtask

  initial begin
    write_rounds(3);
    if (errors == 0) $display("CASE PASS");
    $finish;
  end
endmodule
