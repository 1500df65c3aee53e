// Lookup demux to the vault input buffers

module vsch_lookup_demux (
  input  logic         prq_valid,
  input  logic [172:0] prq_data,
  output logic [1:0]   prq_ready,
  input  logic         in_ready_west,
  input  logic         in_ready_east,
  output logic         in_valid_west,
  output logic         in_valid_east,
  output logic [171:0] in_data
);

  // Steer by vault. The buffer slots are the port registers, and a buffer
  // takes the lookup in the cycle when its registered ready is high, so no
  // lookup waits between the pin and the buffer.
  assign in_valid_west = prq_valid & ~prq_data[172];
  assign in_valid_east = prq_valid & prq_data[172];
  assign in_data       = prq_data[171:0];

  // Offer each buffer's room
  assign prq_ready[0] = in_ready_west;
  assign prq_ready[1] = in_ready_east;

endmodule
