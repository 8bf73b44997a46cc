module pin_case (a,
    y);
 input a;
 output y;

 BUFx2_ASAP7_75t_R buffer (.A(a),
    .Y(y));
endmodule
