`timescale 1ns/1ps

// one fault in one macro, placed by the bench before the first clock edge
package macro_fault;

  typedef enum int {NONE, STUCK, TRANSITION, COUPLING, DECODER, READ_LINE} kind_t;

  kind_t kind = NONE;
  string unit = "";

  // stuck and transition faults act on cell (address, bit_index), a coupling fault on the
  // victim cell (address, bit_index) when cell (aggressor, aggressor_bit) rises, and a
  // decoder fault sends every access to aggressor onto word address
  int address = 0;
  int bit_index = 0;
  int aggressor = 0;
  int aggressor_bit = 0;

  // stuck value, the value a transition fault cannot reach, the value a coupling forces and
  // the value a read line is held at
  bit value = 1'b0;

  int placements = 0;

  function automatic bit placed(string path);
    string name;
    name = {".", unit, "."};
    if (kind == NONE)
      return 1'b0;
    for (int start = 0; start + name.len() <= path.len(); start++)
      if (path.substr(start, start + name.len() - 1) == name) begin
        placements++;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic int decode(bit faulty, int word);
    if (faulty && kind == DECODER && word == aggressor)
      return address;
    return word;
  endfunction

  function automatic logic [31:0] cell_write(bit faulty, int word, logic [31:0] old, logic [31:0] data);
    if (faulty && word == address) begin
      if (kind == STUCK)
        data[bit_index] = value;
      else if (kind == TRANSITION && old[bit_index] != value && data[bit_index] == value)
        data[bit_index] = old[bit_index];
    end
    return data;
  endfunction

  function automatic bit couples(bit faulty, int word, logic [31:0] old, logic [31:0] data);
    return faulty && kind == COUPLING && word == aggressor && !old[aggressor_bit] && data[aggressor_bit];
  endfunction

  function automatic logic [31:0] read_line(bit faulty, logic [31:0] data);
    if (faulty && kind == READ_LINE)
      data[bit_index] = value;
    return data;
  endfunction

endpackage
