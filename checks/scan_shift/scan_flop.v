// Scan flop model for shift simulation, in place of the kit's SDFH and SDFL models.
`timescale 1ns / 1ps

// CAPTURE
// QN takes the inverse of SI when SE is 1 and of D when SE is 0. An edge from
// or to X makes the flop unknown.
primitive scan_flop_rise (QN, CLK, SE, SI, D);
  output QN;
  reg    QN;
  input  CLK, SE, SI, D;
  table
    // CLK  SE SI D : QN : next
       (01) 1  0  ? : ?  : 1;
       (01) 1  1  ? : ?  : 0;
       (01) 0  ?  0 : ?  : 1;
       (01) 0  ?  1 : ?  : 0;
       (01) x  0  0 : ?  : 1;
       (01) x  1  1 : ?  : 0;
       (0x) ?  ?  ? : ?  : x;
       (x1) ?  ?  ? : ?  : x;
       (?0) ?  ?  ? : ?  : -;
       (1x) ?  ?  ? : ?  : -;
       ?    *  ?  ? : ?  : -;
       ?    ?  *  ? : ?  : -;
       ?    ?  ?  * : ?  : -;
  endtable
endprimitive

primitive scan_flop_fall (QN, CLK, SE, SI, D);
  output QN;
  reg    QN;
  input  CLK, SE, SI, D;
  table
    // CLK  SE SI D : QN : next
       (10) 1  0  ? : ?  : 1;
       (10) 1  1  ? : ?  : 0;
       (10) 0  ?  0 : ?  : 1;
       (10) 0  ?  1 : ?  : 0;
       (10) x  0  0 : ?  : 1;
       (10) x  1  1 : ?  : 0;
       (1x) ?  ?  ? : ?  : x;
       (x0) ?  ?  ? : ?  : x;
       (?1) ?  ?  ? : ?  : -;
       (0x) ?  ?  ? : ?  : -;
       ?    *  ?  ? : ?  : -;
       ?    ?  *  ? : ?  : -;
       ?    ?  ?  * : ?  : -;
  endtable
endprimitive

// QN follows 10 ps after the edge, so a flop whose clock arrives a few
// zero-delay gates later still takes its neighbour's old value.
module scan_flop #(
  parameter bit FALLING = 1'b0
) (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  generate
    if (FALLING) begin : g_fall
      scan_flop_fall #0.01 u_capture (QN, CLK, SE, SI, D);
    end else begin : g_rise
      scan_flop_rise #0.01 u_capture (QN, CLK, SE, SI, D);
    end
  endgenerate

endmodule
