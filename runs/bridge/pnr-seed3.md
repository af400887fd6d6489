### bridge image, seed 3

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 64967 | 83640 |
| TRELLIS_FF | 30606 | 83640 |
| TRELLIS_RAMW | 460 | 10455 |
| DP16KD | 128 | 208 |
| DCCA | 12 | 56 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 122 | 365 |
| IOLOGIC | 88 | 224 |
| MULT18X18D | 0 | 156 |

| Clock | Constraint (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| $glbnet$core_clk | 62.50 | 56.94 | MISSED |
| $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 125.00 | 172.06 | met |
| $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 125.00 | 168.72 | met |
| $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 125.00 | 178.83 | met |
| $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 125.00 | 174.31 | met |
| $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 125.00 | 174.09 | met |
| $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 125.00 | 185.94 | met |
| $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 125.00 | 161.52 | met |
| $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 125.00 | 171.23 | met |
| $glbnet$tx_clk | 125.00 | 173.31 | met |
| $glbnet$usb_clk$TRELLIS_IO_IN | 60.00 | 166.14 | met |

| Cross-clock path (routed, not checked by nextpnr) | Max delay (ns) |
|---|---|
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN | 1.59 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN | 1.40 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN | 1.60 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN | 1.83 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN | 1.94 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN | 1.54 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN | 2.24 |
| posedge $glbnet$core_clk -> posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN | 2.83 |
| posedge $glbnet$core_clk -> posedge $glbnet$tx_clk | 6.27 |
| posedge $glbnet$core_clk -> posedge $glbnet$usb_clk$TRELLIS_IO_IN | 3.40 |
| posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.52 |
| posedge $glbnet$rgmii_rxc[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.07 |
| posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.26 |
| posedge $glbnet$rgmii_rxc[4]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.09 |
| posedge $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.08 |
| posedge $glbnet$rgmii_rxc[6]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.32 |
| posedge $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 1.29 |
| posedge $glbnet$tx_clk -> posedge $glbnet$core_clk | 3.65 |
| posedge $glbnet$usb_clk$TRELLIS_IO_IN -> posedge $glbnet$core_clk | 2.71 |

Hold: nextpnr's hold analysis reported no violation within any clock or between related clocks.

- FAIL: $glbnet$core_clk at 56.94 MHz misses 62.5 MHz

1 failed
