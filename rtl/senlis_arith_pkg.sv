// Shared arithmetic

package senlis_arith_pkg;

  // Select one radix-4 Booth row
  // Returns the one's complement for a negative digit in bits 16:0 and the sign in bit 17. The
  // caller adds the sign back as a 1 at the row's lowest bit.
  function automatic logic [17:0] booth_row(
    input logic [2:0]  digit,
    input logic [15:0] multiplicand,
    input logic        negate
  );
    logic        single;
    logic        double;
    logic        negative;
    logic [16:0] selected;
    single = digit[1] ^ digit[0];
    double = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    negative = digit[2] ^ negate;
    selected = single ? {multiplicand[15], multiplicand} : double ? {multiplicand, 1'b0} : 17'd0;
    return {negative, selected ^ {17{negative}}};
  endfunction

  // Reduce three rows to two
  function automatic logic [67:0] add3(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    logic [33:0] sum;
    logic [32:0] carry;
    sum = a ^ b ^ c;
    carry = (a[32:0] & b[32:0]) | (a[32:0] & c[32:0]) | (b[32:0] & c[32:0]);
    return {carry, 1'b0, sum};
  endfunction

  // Form x1 m1 + x2 m2, or x1 m1 - x2 m2, in carry-save form
  // All operands are signed 16-bit values. The two 34-bit halves of the result add up to the
  // exact value modulo 2^34. Every product lies within +-2^31, so a sum of four still fits.
  function automatic logic [67:0] dot_carry_save(
    input logic [15:0] x1,
    input logic [15:0] m1,
    input logic [15:0] x2,
    input logic [15:0] m2,
    input logic        subtract
  );
    logic [16:0][33:0] rows;
    logic [11:0][33:0] level1;
    logic [7:0][33:0]  level2;
    logic [5:0][33:0]  level3;
    logic [3:0][33:0]  level4;
    logic [2:0][33:0]  level5;
    logic [16:0]       first_digits;
    logic [16:0]       second_digits;
    logic [17:0]       term;
    logic [7:0]        first_sign;
    logic [7:0]        second_sign;

    // Build sixteen rows
    first_digits = {x1, 1'b0};
    second_digits = {x2, 1'b0};
    rows = '0;
    for (int i = 0; i < 8; i++) begin
      term = booth_row(first_digits[2*i +: 3], m1, 1'b0);
      first_sign[i] = term[17];
      rows[i] = 34'($signed(term[16:0])) << (2 * i);
      term = booth_row(second_digits[2*i +: 3], m2, subtract);
      second_sign[i] = term[17];
      rows[8 + i] = 34'($signed(term[16:0])) << (2 * i);
    end

    // Place each sign correction in the free bit below the next row
    for (int i = 0; i < 7; i++) begin
      rows[i + 1] = rows[i + 1] | (34'(first_sign[i]) << (2 * i));
      rows[9 + i] = rows[9 + i] | (34'(second_sign[i]) << (2 * i));
    end
    rows[16] = 34'({1'b0, first_sign[7]} + {1'b0, second_sign[7]}) << 14;

    // Reduce seventeen rows to two
    for (int g = 0; g < 5; g++) begin
      {level1[2*g + 1], level1[2*g]} = add3(rows[3*g], rows[3*g + 1], rows[3*g + 2]);
    end
    level1[10] = rows[15];
    level1[11] = rows[16];

    for (int g = 0; g < 4; g++) begin
      {level2[2*g + 1], level2[2*g]} = add3(level1[3*g], level1[3*g + 1], level1[3*g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      {level3[2*g + 1], level3[2*g]} = add3(level2[3*g], level2[3*g + 1], level2[3*g + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int g = 0; g < 2; g++) begin
      {level4[2*g + 1], level4[2*g]} = add3(level3[3*g], level3[3*g + 1], level3[3*g + 2]);
    end

    {level5[1], level5[0]} = add3(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    return add3(level5[0], level5[1], level5[2]);
  endfunction

endpackage
