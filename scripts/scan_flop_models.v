// Flip-flop models for zero-delay netlist runs

// Update outputs without blocking. The kit's models change theirs at once, so
// a flop behind fewer clock buffers can change the next flop's SI before that
// flop samples it. Latches and clock gates keep the kit's own models.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(posedge CLK) Q <= D;
endmodule

module DFFLQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(negedge CLK) Q <= D;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end
endmodule
