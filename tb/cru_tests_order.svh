  task automatic run_order_test(input string name, output bit found);
    found = 1;
    case (name)
      default: found = 0;
    endcase
  endtask
