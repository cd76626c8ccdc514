// Sine table ROM, written by model/sine_table.py
module sine_rom (
  input  logic        clk,
  input  logic        rst,
  input  logic [9:0]  index,
  output logic [11:0] value
);

  // Quarter-wave table: rows 0 to 256 of 2047 * sin(2 pi i / 1024).
  // The generator checks that folding reproduces all 1,024 points.
  logic [8:0]  row;
  logic        negative;
  logic [10:0] magnitude;
  logic        negative_late;
  logic [10:0] magnitude_table;

  // fold the index into the first quadrant
  always_ff @(posedge clk) begin
    if (rst) begin
      row <= '0;
      negative <= 1'b0;
    end else begin
      row <= index[8] ? 9'd256 - {1'b0, index[7:0]} : {1'b0, index[7:0]};
      negative <= index[9];
    end
  end

  // look up the magnitude
  always_comb begin
    case (row)
      9'd0: magnitude_table = 11'd0;
      9'd1: magnitude_table = 11'd13;
      9'd2: magnitude_table = 11'd25;
      9'd3: magnitude_table = 11'd38;
      9'd4: magnitude_table = 11'd50;
      9'd5: magnitude_table = 11'd63;
      9'd6: magnitude_table = 11'd75;
      9'd7: magnitude_table = 11'd88;
      9'd8: magnitude_table = 11'd100;
      9'd9: magnitude_table = 11'd113;
      9'd10: magnitude_table = 11'd126;
      9'd11: magnitude_table = 11'd138;
      9'd12: magnitude_table = 11'd151;
      9'd13: magnitude_table = 11'd163;
      9'd14: magnitude_table = 11'd176;
      9'd15: magnitude_table = 11'd188;
      9'd16: magnitude_table = 11'd201;
      9'd17: magnitude_table = 11'd213;
      9'd18: magnitude_table = 11'd226;
      9'd19: magnitude_table = 11'd238;
      9'd20: magnitude_table = 11'd251;
      9'd21: magnitude_table = 11'd263;
      9'd22: magnitude_table = 11'd275;
      9'd23: magnitude_table = 11'd288;
      9'd24: magnitude_table = 11'd300;
      9'd25: magnitude_table = 11'd313;
      9'd26: magnitude_table = 11'd325;
      9'd27: magnitude_table = 11'd338;
      9'd28: magnitude_table = 11'd350;
      9'd29: magnitude_table = 11'd362;
      9'd30: magnitude_table = 11'd375;
      9'd31: magnitude_table = 11'd387;
      9'd32: magnitude_table = 11'd399;
      9'd33: magnitude_table = 11'd412;
      9'd34: magnitude_table = 11'd424;
      9'd35: magnitude_table = 11'd436;
      9'd36: magnitude_table = 11'd449;
      9'd37: magnitude_table = 11'd461;
      9'd38: magnitude_table = 11'd473;
      9'd39: magnitude_table = 11'd485;
      9'd40: magnitude_table = 11'd497;
      9'd41: magnitude_table = 11'd510;
      9'd42: magnitude_table = 11'd522;
      9'd43: magnitude_table = 11'd534;
      9'd44: magnitude_table = 11'd546;
      9'd45: magnitude_table = 11'd558;
      9'd46: magnitude_table = 11'd570;
      9'd47: magnitude_table = 11'd582;
      9'd48: magnitude_table = 11'd594;
      9'd49: magnitude_table = 11'd606;
      9'd50: magnitude_table = 11'd618;
      9'd51: magnitude_table = 11'd630;
      9'd52: magnitude_table = 11'd642;
      9'd53: magnitude_table = 11'd654;
      9'd54: magnitude_table = 11'd666;
      9'd55: magnitude_table = 11'd678;
      9'd56: magnitude_table = 11'd690;
      9'd57: magnitude_table = 11'd701;
      9'd58: magnitude_table = 11'd713;
      9'd59: magnitude_table = 11'd725;
      9'd60: magnitude_table = 11'd737;
      9'd61: magnitude_table = 11'd748;
      9'd62: magnitude_table = 11'd760;
      9'd63: magnitude_table = 11'd772;
      9'd64: magnitude_table = 11'd783;
      9'd65: magnitude_table = 11'd795;
      9'd66: magnitude_table = 11'd807;
      9'd67: magnitude_table = 11'd818;
      9'd68: magnitude_table = 11'd830;
      9'd69: magnitude_table = 11'd841;
      9'd70: magnitude_table = 11'd852;
      9'd71: magnitude_table = 11'd864;
      9'd72: magnitude_table = 11'd875;
      9'd73: magnitude_table = 11'd887;
      9'd74: magnitude_table = 11'd898;
      9'd75: magnitude_table = 11'd909;
      9'd76: magnitude_table = 11'd920;
      9'd77: magnitude_table = 11'd932;
      9'd78: magnitude_table = 11'd943;
      9'd79: magnitude_table = 11'd954;
      9'd80: magnitude_table = 11'd965;
      9'd81: magnitude_table = 11'd976;
      9'd82: magnitude_table = 11'd987;
      9'd83: magnitude_table = 11'd998;
      9'd84: magnitude_table = 11'd1009;
      9'd85: magnitude_table = 11'd1020;
      9'd86: magnitude_table = 11'd1031;
      9'd87: magnitude_table = 11'd1042;
      9'd88: magnitude_table = 11'd1052;
      9'd89: magnitude_table = 11'd1063;
      9'd90: magnitude_table = 11'd1074;
      9'd91: magnitude_table = 11'd1085;
      9'd92: magnitude_table = 11'd1095;
      9'd93: magnitude_table = 11'd1106;
      9'd94: magnitude_table = 11'd1116;
      9'd95: magnitude_table = 11'd1127;
      9'd96: magnitude_table = 11'd1137;
      9'd97: magnitude_table = 11'd1148;
      9'd98: magnitude_table = 11'd1158;
      9'd99: magnitude_table = 11'd1168;
      9'd100: magnitude_table = 11'd1179;
      9'd101: magnitude_table = 11'd1189;
      9'd102: magnitude_table = 11'd1199;
      9'd103: magnitude_table = 11'd1209;
      9'd104: magnitude_table = 11'd1219;
      9'd105: magnitude_table = 11'd1229;
      9'd106: magnitude_table = 11'd1239;
      9'd107: magnitude_table = 11'd1249;
      9'd108: magnitude_table = 11'd1259;
      9'd109: magnitude_table = 11'd1269;
      9'd110: magnitude_table = 11'd1279;
      9'd111: magnitude_table = 11'd1289;
      9'd112: magnitude_table = 11'd1299;
      9'd113: magnitude_table = 11'd1308;
      9'd114: magnitude_table = 11'd1318;
      9'd115: magnitude_table = 11'd1328;
      9'd116: magnitude_table = 11'd1337;
      9'd117: magnitude_table = 11'd1347;
      9'd118: magnitude_table = 11'd1356;
      9'd119: magnitude_table = 11'd1365;
      9'd120: magnitude_table = 11'd1375;
      9'd121: magnitude_table = 11'd1384;
      9'd122: magnitude_table = 11'd1393;
      9'd123: magnitude_table = 11'd1402;
      9'd124: magnitude_table = 11'd1411;
      9'd125: magnitude_table = 11'd1421;
      9'd126: magnitude_table = 11'd1430;
      9'd127: magnitude_table = 11'd1439;
      9'd128: magnitude_table = 11'd1447;
      9'd129: magnitude_table = 11'd1456;
      9'd130: magnitude_table = 11'd1465;
      9'd131: magnitude_table = 11'd1474;
      9'd132: magnitude_table = 11'd1483;
      9'd133: magnitude_table = 11'd1491;
      9'd134: magnitude_table = 11'd1500;
      9'd135: magnitude_table = 11'd1508;
      9'd136: magnitude_table = 11'd1517;
      9'd137: magnitude_table = 11'd1525;
      9'd138: magnitude_table = 11'd1533;
      9'd139: magnitude_table = 11'd1542;
      9'd140: magnitude_table = 11'd1550;
      9'd141: magnitude_table = 11'd1558;
      9'd142: magnitude_table = 11'd1566;
      9'd143: magnitude_table = 11'd1574;
      9'd144: magnitude_table = 11'd1582;
      9'd145: magnitude_table = 11'd1590;
      9'd146: magnitude_table = 11'd1598;
      9'd147: magnitude_table = 11'd1606;
      9'd148: magnitude_table = 11'd1614;
      9'd149: magnitude_table = 11'd1621;
      9'd150: magnitude_table = 11'd1629;
      9'd151: magnitude_table = 11'd1637;
      9'd152: magnitude_table = 11'd1644;
      9'd153: magnitude_table = 11'd1652;
      9'd154: magnitude_table = 11'd1659;
      9'd155: magnitude_table = 11'd1666;
      9'd156: magnitude_table = 11'd1674;
      9'd157: magnitude_table = 11'd1681;
      9'd158: magnitude_table = 11'd1688;
      9'd159: magnitude_table = 11'd1695;
      9'd160: magnitude_table = 11'd1702;
      9'd161: magnitude_table = 11'd1709;
      9'd162: magnitude_table = 11'd1716;
      9'd163: magnitude_table = 11'd1723;
      9'd164: magnitude_table = 11'd1729;
      9'd165: magnitude_table = 11'd1736;
      9'd166: magnitude_table = 11'd1743;
      9'd167: magnitude_table = 11'd1749;
      9'd168: magnitude_table = 11'd1756;
      9'd169: magnitude_table = 11'd1762;
      9'd170: magnitude_table = 11'd1769;
      9'd171: magnitude_table = 11'd1775;
      9'd172: magnitude_table = 11'd1781;
      9'd173: magnitude_table = 11'd1787;
      9'd174: magnitude_table = 11'd1793;
      9'd175: magnitude_table = 11'd1799;
      9'd176: magnitude_table = 11'd1805;
      9'd177: magnitude_table = 11'd1811;
      9'd178: magnitude_table = 11'd1817;
      9'd179: magnitude_table = 11'd1823;
      9'd180: magnitude_table = 11'd1828;
      9'd181: magnitude_table = 11'd1834;
      9'd182: magnitude_table = 11'd1840;
      9'd183: magnitude_table = 11'd1845;
      9'd184: magnitude_table = 11'd1850;
      9'd185: magnitude_table = 11'd1856;
      9'd186: magnitude_table = 11'd1861;
      9'd187: magnitude_table = 11'd1866;
      9'd188: magnitude_table = 11'd1871;
      9'd189: magnitude_table = 11'd1876;
      9'd190: magnitude_table = 11'd1881;
      9'd191: magnitude_table = 11'd1886;
      9'd192: magnitude_table = 11'd1891;
      9'd193: magnitude_table = 11'd1896;
      9'd194: magnitude_table = 11'd1901;
      9'd195: magnitude_table = 11'd1905;
      9'd196: magnitude_table = 11'd1910;
      9'd197: magnitude_table = 11'd1914;
      9'd198: magnitude_table = 11'd1919;
      9'd199: magnitude_table = 11'd1923;
      9'd200: magnitude_table = 11'd1927;
      9'd201: magnitude_table = 11'd1932;
      9'd202: magnitude_table = 11'd1936;
      9'd203: magnitude_table = 11'd1940;
      9'd204: magnitude_table = 11'd1944;
      9'd205: magnitude_table = 11'd1948;
      9'd206: magnitude_table = 11'd1951;
      9'd207: magnitude_table = 11'd1955;
      9'd208: magnitude_table = 11'd1959;
      9'd209: magnitude_table = 11'd1962;
      9'd210: magnitude_table = 11'd1966;
      9'd211: magnitude_table = 11'd1969;
      9'd212: magnitude_table = 11'd1973;
      9'd213: magnitude_table = 11'd1976;
      9'd214: magnitude_table = 11'd1979;
      9'd215: magnitude_table = 11'd1983;
      9'd216: magnitude_table = 11'd1986;
      9'd217: magnitude_table = 11'd1989;
      9'd218: magnitude_table = 11'd1992;
      9'd219: magnitude_table = 11'd1994;
      9'd220: magnitude_table = 11'd1997;
      9'd221: magnitude_table = 11'd2000;
      9'd222: magnitude_table = 11'd2003;
      9'd223: magnitude_table = 11'd2005;
      9'd224: magnitude_table = 11'd2008;
      9'd225: magnitude_table = 11'd2010;
      9'd226: magnitude_table = 11'd2012;
      9'd227: magnitude_table = 11'd2015;
      9'd228: magnitude_table = 11'd2017;
      9'd229: magnitude_table = 11'd2019;
      9'd230: magnitude_table = 11'd2021;
      9'd231: magnitude_table = 11'd2023;
      9'd232: magnitude_table = 11'd2025;
      9'd233: magnitude_table = 11'd2027;
      9'd234: magnitude_table = 11'd2028;
      9'd235: magnitude_table = 11'd2030;
      9'd236: magnitude_table = 11'd2032;
      9'd237: magnitude_table = 11'd2033;
      9'd238: magnitude_table = 11'd2035;
      9'd239: magnitude_table = 11'd2036;
      9'd240: magnitude_table = 11'd2037;
      9'd241: magnitude_table = 11'd2038;
      9'd242: magnitude_table = 11'd2039;
      9'd243: magnitude_table = 11'd2040;
      9'd244: magnitude_table = 11'd2041;
      9'd245: magnitude_table = 11'd2042;
      9'd246: magnitude_table = 11'd2043;
      9'd247: magnitude_table = 11'd2044;
      9'd248: magnitude_table = 11'd2045;
      9'd249: magnitude_table = 11'd2045;
      9'd250: magnitude_table = 11'd2046;
      9'd251: magnitude_table = 11'd2046;
      9'd252: magnitude_table = 11'd2046;
      9'd253: magnitude_table = 11'd2047;
      9'd254: magnitude_table = 11'd2047;
      9'd255: magnitude_table = 11'd2047;
      9'd256: magnitude_table = 11'd2047;
      default: magnitude_table = 11'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude <= '0;
      negative_late <= 1'b0;
    end else begin
      magnitude <= magnitude_table;
      negative_late <= negative;
    end
  end

  // restore the sign
  always_ff @(posedge clk) begin
    if (rst) begin
      value <= '0;
    end else begin
      value <= negative_late ? -{1'b0, magnitude} : {1'b0, magnitude};
    end
  end

endmodule
