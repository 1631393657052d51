// Chip top for the monitor access check

module chip_top (
  input  sense_clock,
  input  sense_enable,
  output sense_data,
  output sense_ready
);

  jiaxing_sch scheduler ();

  process_monitor monitor (
    .sense_clock(sense_clock),
    .sense_enable(sense_enable),
    .sense_data(sense_data),
    .sense_ready(sense_ready)
  );

endmodule
