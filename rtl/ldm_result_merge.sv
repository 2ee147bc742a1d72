// Result merge of two slices, an OR because at most one slice answers in a cycle
module ldm_result_merge (
  input  logic         first_valid,
  input  logic [127:0] first_data,
  input  logic         second_valid,
  input  logic [127:0] second_data,
  output logic         merged_valid,
  output logic [127:0] merged_data
);

  assign merged_valid = first_valid || second_valid;
  assign merged_data = first_data | second_data;

endmodule
