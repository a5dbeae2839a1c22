module initial_step (
  output first
);
  assign first = $initstate;
endmodule
