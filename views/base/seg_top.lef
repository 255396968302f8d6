# seg_top, base revision: written by make views (flow/views.tcl)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO seg_top
  FOREIGN seg_top 0 0 ;
  CLASS BLOCK ;
  SIZE 241.488 BY 478.98 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 243.408 0.084 243.432 ;
    END
  END clk
  PIN ev_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.2 478.896 133.224 478.98 ;
    END
  END ev_data[0]
  PIN ev_data[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.816 478.896 120.84 478.98 ;
    END
  END ev_data[100]
  PIN ev_data[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.912 478.896 120.936 478.98 ;
    END
  END ev_data[101]
  PIN ev_data[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.008 478.896 121.032 478.98 ;
    END
  END ev_data[102]
  PIN ev_data[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.104 478.896 121.128 478.98 ;
    END
  END ev_data[103]
  PIN ev_data[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.2 478.896 121.224 478.98 ;
    END
  END ev_data[104]
  PIN ev_data[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.296 478.896 121.32 478.98 ;
    END
  END ev_data[105]
  PIN ev_data[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.392 478.896 121.416 478.98 ;
    END
  END ev_data[106]
  PIN ev_data[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.488 478.896 121.512 478.98 ;
    END
  END ev_data[107]
  PIN ev_data[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.584 478.896 121.608 478.98 ;
    END
  END ev_data[108]
  PIN ev_data[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.68 478.896 121.704 478.98 ;
    END
  END ev_data[109]
  PIN ev_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.776 478.896 121.8 478.98 ;
    END
  END ev_data[10]
  PIN ev_data[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.872 478.896 121.896 478.98 ;
    END
  END ev_data[110]
  PIN ev_data[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.968 478.896 121.992 478.98 ;
    END
  END ev_data[111]
  PIN ev_data[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.064 478.896 122.088 478.98 ;
    END
  END ev_data[112]
  PIN ev_data[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.16 478.896 122.184 478.98 ;
    END
  END ev_data[113]
  PIN ev_data[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.256 478.896 122.28 478.98 ;
    END
  END ev_data[114]
  PIN ev_data[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.352 478.896 122.376 478.98 ;
    END
  END ev_data[115]
  PIN ev_data[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.448 478.896 122.472 478.98 ;
    END
  END ev_data[116]
  PIN ev_data[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.544 478.896 122.568 478.98 ;
    END
  END ev_data[117]
  PIN ev_data[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.64 478.896 122.664 478.98 ;
    END
  END ev_data[118]
  PIN ev_data[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.736 478.896 122.76 478.98 ;
    END
  END ev_data[119]
  PIN ev_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.832 478.896 122.856 478.98 ;
    END
  END ev_data[11]
  PIN ev_data[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.928 478.896 122.952 478.98 ;
    END
  END ev_data[120]
  PIN ev_data[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.024 478.896 123.048 478.98 ;
    END
  END ev_data[121]
  PIN ev_data[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.12 478.896 123.144 478.98 ;
    END
  END ev_data[122]
  PIN ev_data[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.216 478.896 123.24 478.98 ;
    END
  END ev_data[123]
  PIN ev_data[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.312 478.896 123.336 478.98 ;
    END
  END ev_data[124]
  PIN ev_data[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.408 478.896 123.432 478.98 ;
    END
  END ev_data[125]
  PIN ev_data[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.504 478.896 123.528 478.98 ;
    END
  END ev_data[126]
  PIN ev_data[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.6 478.896 123.624 478.98 ;
    END
  END ev_data[127]
  PIN ev_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.696 478.896 123.72 478.98 ;
    END
  END ev_data[12]
  PIN ev_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.792 478.896 123.816 478.98 ;
    END
  END ev_data[13]
  PIN ev_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.888 478.896 123.912 478.98 ;
    END
  END ev_data[14]
  PIN ev_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.984 478.896 124.008 478.98 ;
    END
  END ev_data[15]
  PIN ev_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.08 478.896 124.104 478.98 ;
    END
  END ev_data[16]
  PIN ev_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.176 478.896 124.2 478.98 ;
    END
  END ev_data[17]
  PIN ev_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.272 478.896 124.296 478.98 ;
    END
  END ev_data[18]
  PIN ev_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.368 478.896 124.392 478.98 ;
    END
  END ev_data[19]
  PIN ev_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.464 478.896 124.488 478.98 ;
    END
  END ev_data[1]
  PIN ev_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.56 478.896 124.584 478.98 ;
    END
  END ev_data[20]
  PIN ev_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.656 478.896 124.68 478.98 ;
    END
  END ev_data[21]
  PIN ev_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.752 478.896 124.776 478.98 ;
    END
  END ev_data[22]
  PIN ev_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.848 478.896 124.872 478.98 ;
    END
  END ev_data[23]
  PIN ev_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.944 478.896 124.968 478.98 ;
    END
  END ev_data[24]
  PIN ev_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.04 478.896 125.064 478.98 ;
    END
  END ev_data[25]
  PIN ev_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.136 478.896 125.16 478.98 ;
    END
  END ev_data[26]
  PIN ev_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.232 478.896 125.256 478.98 ;
    END
  END ev_data[27]
  PIN ev_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.328 478.896 125.352 478.98 ;
    END
  END ev_data[28]
  PIN ev_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.424 478.896 125.448 478.98 ;
    END
  END ev_data[29]
  PIN ev_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.52 478.896 125.544 478.98 ;
    END
  END ev_data[2]
  PIN ev_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.616 478.896 125.64 478.98 ;
    END
  END ev_data[30]
  PIN ev_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.712 478.896 125.736 478.98 ;
    END
  END ev_data[31]
  PIN ev_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.808 478.896 125.832 478.98 ;
    END
  END ev_data[32]
  PIN ev_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.904 478.896 125.928 478.98 ;
    END
  END ev_data[33]
  PIN ev_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126 478.896 126.024 478.98 ;
    END
  END ev_data[34]
  PIN ev_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.096 478.896 126.12 478.98 ;
    END
  END ev_data[35]
  PIN ev_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.192 478.896 126.216 478.98 ;
    END
  END ev_data[36]
  PIN ev_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.288 478.896 126.312 478.98 ;
    END
  END ev_data[37]
  PIN ev_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.384 478.896 126.408 478.98 ;
    END
  END ev_data[38]
  PIN ev_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.48 478.896 126.504 478.98 ;
    END
  END ev_data[39]
  PIN ev_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.576 478.896 126.6 478.98 ;
    END
  END ev_data[3]
  PIN ev_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.672 478.896 126.696 478.98 ;
    END
  END ev_data[40]
  PIN ev_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.768 478.896 126.792 478.98 ;
    END
  END ev_data[41]
  PIN ev_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.864 478.896 126.888 478.98 ;
    END
  END ev_data[42]
  PIN ev_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.96 478.896 126.984 478.98 ;
    END
  END ev_data[43]
  PIN ev_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.056 478.896 127.08 478.98 ;
    END
  END ev_data[44]
  PIN ev_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.152 478.896 127.176 478.98 ;
    END
  END ev_data[45]
  PIN ev_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.248 478.896 127.272 478.98 ;
    END
  END ev_data[46]
  PIN ev_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.344 478.896 127.368 478.98 ;
    END
  END ev_data[47]
  PIN ev_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.44 478.896 127.464 478.98 ;
    END
  END ev_data[48]
  PIN ev_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.536 478.896 127.56 478.98 ;
    END
  END ev_data[49]
  PIN ev_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.632 478.896 127.656 478.98 ;
    END
  END ev_data[4]
  PIN ev_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.728 478.896 127.752 478.98 ;
    END
  END ev_data[50]
  PIN ev_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.824 478.896 127.848 478.98 ;
    END
  END ev_data[51]
  PIN ev_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.92 478.896 127.944 478.98 ;
    END
  END ev_data[52]
  PIN ev_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.016 478.896 128.04 478.98 ;
    END
  END ev_data[53]
  PIN ev_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.112 478.896 128.136 478.98 ;
    END
  END ev_data[54]
  PIN ev_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.208 478.896 128.232 478.98 ;
    END
  END ev_data[55]
  PIN ev_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.304 478.896 128.328 478.98 ;
    END
  END ev_data[56]
  PIN ev_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.4 478.896 128.424 478.98 ;
    END
  END ev_data[57]
  PIN ev_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.496 478.896 128.52 478.98 ;
    END
  END ev_data[58]
  PIN ev_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.592 478.896 128.616 478.98 ;
    END
  END ev_data[59]
  PIN ev_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.688 478.896 128.712 478.98 ;
    END
  END ev_data[5]
  PIN ev_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.784 478.896 128.808 478.98 ;
    END
  END ev_data[60]
  PIN ev_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.88 478.896 128.904 478.98 ;
    END
  END ev_data[61]
  PIN ev_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.976 478.896 129 478.98 ;
    END
  END ev_data[62]
  PIN ev_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.072 478.896 129.096 478.98 ;
    END
  END ev_data[63]
  PIN ev_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.168 478.896 129.192 478.98 ;
    END
  END ev_data[64]
  PIN ev_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.264 478.896 129.288 478.98 ;
    END
  END ev_data[65]
  PIN ev_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.36 478.896 129.384 478.98 ;
    END
  END ev_data[66]
  PIN ev_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.456 478.896 129.48 478.98 ;
    END
  END ev_data[67]
  PIN ev_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.552 478.896 129.576 478.98 ;
    END
  END ev_data[68]
  PIN ev_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.648 478.896 129.672 478.98 ;
    END
  END ev_data[69]
  PIN ev_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.744 478.896 129.768 478.98 ;
    END
  END ev_data[6]
  PIN ev_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.84 478.896 129.864 478.98 ;
    END
  END ev_data[70]
  PIN ev_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.936 478.896 129.96 478.98 ;
    END
  END ev_data[71]
  PIN ev_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.032 478.896 130.056 478.98 ;
    END
  END ev_data[72]
  PIN ev_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.128 478.896 130.152 478.98 ;
    END
  END ev_data[73]
  PIN ev_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.224 478.896 130.248 478.98 ;
    END
  END ev_data[74]
  PIN ev_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.32 478.896 130.344 478.98 ;
    END
  END ev_data[75]
  PIN ev_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.416 478.896 130.44 478.98 ;
    END
  END ev_data[76]
  PIN ev_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.512 478.896 130.536 478.98 ;
    END
  END ev_data[77]
  PIN ev_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.608 478.896 130.632 478.98 ;
    END
  END ev_data[78]
  PIN ev_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.704 478.896 130.728 478.98 ;
    END
  END ev_data[79]
  PIN ev_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.8 478.896 130.824 478.98 ;
    END
  END ev_data[7]
  PIN ev_data[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.896 478.896 130.92 478.98 ;
    END
  END ev_data[80]
  PIN ev_data[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.992 478.896 131.016 478.98 ;
    END
  END ev_data[81]
  PIN ev_data[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.088 478.896 131.112 478.98 ;
    END
  END ev_data[82]
  PIN ev_data[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.184 478.896 131.208 478.98 ;
    END
  END ev_data[83]
  PIN ev_data[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.28 478.896 131.304 478.98 ;
    END
  END ev_data[84]
  PIN ev_data[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.376 478.896 131.4 478.98 ;
    END
  END ev_data[85]
  PIN ev_data[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.472 478.896 131.496 478.98 ;
    END
  END ev_data[86]
  PIN ev_data[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.568 478.896 131.592 478.98 ;
    END
  END ev_data[87]
  PIN ev_data[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.664 478.896 131.688 478.98 ;
    END
  END ev_data[88]
  PIN ev_data[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.76 478.896 131.784 478.98 ;
    END
  END ev_data[89]
  PIN ev_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.856 478.896 131.88 478.98 ;
    END
  END ev_data[8]
  PIN ev_data[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.952 478.896 131.976 478.98 ;
    END
  END ev_data[90]
  PIN ev_data[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.048 478.896 132.072 478.98 ;
    END
  END ev_data[91]
  PIN ev_data[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.144 478.896 132.168 478.98 ;
    END
  END ev_data[92]
  PIN ev_data[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.24 478.896 132.264 478.98 ;
    END
  END ev_data[93]
  PIN ev_data[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.336 478.896 132.36 478.98 ;
    END
  END ev_data[94]
  PIN ev_data[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.432 478.896 132.456 478.98 ;
    END
  END ev_data[95]
  PIN ev_data[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.528 478.896 132.552 478.98 ;
    END
  END ev_data[96]
  PIN ev_data[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.624 478.896 132.648 478.98 ;
    END
  END ev_data[97]
  PIN ev_data[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.72 478.896 132.744 478.98 ;
    END
  END ev_data[98]
  PIN ev_data[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.816 478.896 132.84 478.98 ;
    END
  END ev_data[99]
  PIN ev_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.912 478.896 132.936 478.98 ;
    END
  END ev_data[9]
  PIN ev_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.008 478.896 133.032 478.98 ;
    END
  END ev_ready
  PIN ev_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.104 478.896 133.128 478.98 ;
    END
  END ev_valid
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.52 0 125.544 0.084 ;
    END
  END in_data[0]
  PIN in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.352 0 122.376 0.084 ;
    END
  END in_data[10]
  PIN in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.272 0 124.296 0.084 ;
    END
  END in_data[11]
  PIN in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.488 0 121.512 0.084 ;
    END
  END in_data[12]
  PIN in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.448 0 122.472 0.084 ;
    END
  END in_data[13]
  PIN in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.624 0 120.648 0.084 ;
    END
  END in_data[14]
  PIN in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.176 0 124.2 0.084 ;
    END
  END in_data[15]
  PIN in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.544 0 122.568 0.084 ;
    END
  END in_data[16]
  PIN in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.464 0 124.488 0.084 ;
    END
  END in_data[17]
  PIN in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.144 0 120.168 0.084 ;
    END
  END in_data[18]
  PIN in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.04 0 125.064 0.084 ;
    END
  END in_data[19]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.008 0 121.032 0.084 ;
    END
  END in_data[1]
  PIN in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.68 0 121.704 0.084 ;
    END
  END in_data[20]
  PIN in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.736 0 122.76 0.084 ;
    END
  END in_data[21]
  PIN in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.368 0 124.392 0.084 ;
    END
  END in_data[22]
  PIN in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.104 0 121.128 0.084 ;
    END
  END in_data[23]
  PIN in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.832 0 122.856 0.084 ;
    END
  END in_data[24]
  PIN in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.776 0 121.8 0.084 ;
    END
  END in_data[25]
  PIN in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.328 0 125.352 0.084 ;
    END
  END in_data[26]
  PIN in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.928 0 122.952 0.084 ;
    END
  END in_data[27]
  PIN in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.568 0 119.592 0.084 ;
    END
  END in_data[28]
  PIN in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.872 0 121.896 0.084 ;
    END
  END in_data[29]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.024 0 123.048 0.084 ;
    END
  END in_data[2]
  PIN in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.56 0 124.584 0.084 ;
    END
  END in_data[30]
  PIN in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.584 0 121.608 0.084 ;
    END
  END in_data[31]
  PIN in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.12 0 123.144 0.084 ;
    END
  END in_data[32]
  PIN in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.136 0 125.16 0.084 ;
    END
  END in_data[33]
  PIN in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.392 0 121.416 0.084 ;
    END
  END in_data[34]
  PIN in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.216 0 123.24 0.084 ;
    END
  END in_data[35]
  PIN in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.656 0 124.68 0.084 ;
    END
  END in_data[36]
  PIN in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.064 0 122.088 0.084 ;
    END
  END in_data[37]
  PIN in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.312 0 123.336 0.084 ;
    END
  END in_data[38]
  PIN in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.76 0 119.784 0.084 ;
    END
  END in_data[39]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.856 0 119.88 0.084 ;
    END
  END in_data[3]
  PIN in_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.16 0 122.184 0.084 ;
    END
  END in_data[40]
  PIN in_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.408 0 123.432 0.084 ;
    END
  END in_data[41]
  PIN in_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.752 0 124.776 0.084 ;
    END
  END in_data[42]
  PIN in_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.72 0 120.744 0.084 ;
    END
  END in_data[43]
  PIN in_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.048 0 120.072 0.084 ;
    END
  END in_data[44]
  PIN in_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.504 0 123.528 0.084 ;
    END
  END in_data[45]
  PIN in_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.184 0 119.208 0.084 ;
    END
  END in_data[46]
  PIN in_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.472 0 119.496 0.084 ;
    END
  END in_data[47]
  PIN in_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.528 0 120.552 0.084 ;
    END
  END in_data[48]
  PIN in_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.6 0 123.624 0.084 ;
    END
  END in_data[49]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.232 0 125.256 0.084 ;
    END
  END in_data[4]
  PIN in_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.296 0 121.32 0.084 ;
    END
  END in_data[50]
  PIN in_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.968 0 121.992 0.084 ;
    END
  END in_data[51]
  PIN in_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.696 0 123.72 0.084 ;
    END
  END in_data[52]
  PIN in_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.376 0 119.4 0.084 ;
    END
  END in_data[53]
  PIN in_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.24 0 120.264 0.084 ;
    END
  END in_data[54]
  PIN in_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.848 0 124.872 0.084 ;
    END
  END in_data[55]
  PIN in_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.792 0 123.816 0.084 ;
    END
  END in_data[56]
  PIN in_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.944 0 124.968 0.084 ;
    END
  END in_data[57]
  PIN in_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.912 0 120.936 0.084 ;
    END
  END in_data[58]
  PIN in_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.952 0 119.976 0.084 ;
    END
  END in_data[59]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.888 0 123.912 0.084 ;
    END
  END in_data[5]
  PIN in_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.64 0 122.664 0.084 ;
    END
  END in_data[60]
  PIN in_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.424 0 125.448 0.084 ;
    END
  END in_data[61]
  PIN in_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.816 0 120.84 0.084 ;
    END
  END in_data[62]
  PIN in_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.984 0 124.008 0.084 ;
    END
  END in_data[63]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.2 0 121.224 0.084 ;
    END
  END in_data[6]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.28 0 119.304 0.084 ;
    END
  END in_data[7]
  PIN in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.664 0 119.688 0.084 ;
    END
  END in_data[8]
  PIN in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.256 0 122.28 0.084 ;
    END
  END in_data[9]
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.336 0 120.36 0.084 ;
    END
  END in_ready
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.432 0 120.456 0.084 ;
    END
  END in_valid
  PIN link_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.616 0 125.64 0.084 ;
    END
  END link_clk
  PIN link_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.08 0 124.104 0.084 ;
    END
  END link_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 239.472 0.084 239.496 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 230.64 0.084 230.664 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 230.544 0.084 230.568 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 230.448 0.084 230.472 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 230.352 0.084 230.376 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 230.256 0.084 230.28 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 230.16 0.084 230.184 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 230.064 0.084 230.088 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 229.968 0.084 229.992 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 229.872 0.084 229.896 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 231.024 0.084 231.048 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 231.408 0.084 231.432 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 231.12 0.084 231.144 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 230.928 0.084 230.952 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 230.736 0.084 230.76 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 231.216 0.084 231.24 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 230.832 0.084 230.856 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 231.312 0.084 231.336 ;
    END
  END scan_out[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  236.16 2.151 238.16 476.829 ;
        RECT  230.16 2.151 232.16 476.829 ;
        RECT  224.16 2.151 226.16 476.829 ;
        RECT  218.16 2.151 220.16 476.829 ;
        RECT  212.16 2.151 214.16 476.829 ;
        RECT  206.16 2.151 208.16 476.829 ;
        RECT  200.16 2.151 202.16 476.829 ;
        RECT  194.16 2.151 196.16 476.829 ;
        RECT  188.16 2.151 190.16 476.829 ;
        RECT  182.16 2.151 184.16 476.829 ;
        RECT  176.16 2.151 178.16 476.829 ;
        RECT  170.16 2.151 172.16 476.829 ;
        RECT  164.16 2.151 166.16 476.829 ;
        RECT  158.16 2.151 160.16 476.829 ;
        RECT  152.16 2.151 154.16 476.829 ;
        RECT  146.16 2.151 148.16 476.829 ;
        RECT  140.16 2.151 142.16 476.829 ;
        RECT  134.16 2.151 136.16 476.829 ;
        RECT  128.16 2.151 130.16 476.829 ;
        RECT  122.16 2.151 124.16 476.829 ;
        RECT  116.16 2.151 118.16 476.829 ;
        RECT  110.16 2.151 112.16 476.829 ;
        RECT  104.16 2.151 106.16 476.829 ;
        RECT  98.16 2.151 100.16 476.829 ;
        RECT  92.16 2.151 94.16 476.829 ;
        RECT  86.16 2.151 88.16 476.829 ;
        RECT  80.16 2.151 82.16 476.829 ;
        RECT  74.16 2.151 76.16 476.829 ;
        RECT  68.16 2.151 70.16 476.829 ;
        RECT  62.16 2.151 64.16 476.829 ;
        RECT  56.16 2.151 58.16 476.829 ;
        RECT  50.16 2.151 52.16 476.829 ;
        RECT  44.16 2.151 46.16 476.829 ;
        RECT  38.16 2.151 40.16 476.829 ;
        RECT  32.16 2.151 34.16 476.829 ;
        RECT  26.16 2.151 28.16 476.829 ;
        RECT  20.16 2.151 22.16 476.829 ;
        RECT  14.16 2.151 16.16 476.829 ;
        RECT  8.16 2.151 10.16 476.829 ;
        RECT  2.16 2.151 4.16 476.829 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  233.16 2.151 235.16 476.829 ;
        RECT  227.16 2.151 229.16 476.829 ;
        RECT  221.16 2.151 223.16 476.829 ;
        RECT  215.16 2.151 217.16 476.829 ;
        RECT  209.16 2.151 211.16 476.829 ;
        RECT  203.16 2.151 205.16 476.829 ;
        RECT  197.16 2.151 199.16 476.829 ;
        RECT  191.16 2.151 193.16 476.829 ;
        RECT  185.16 2.151 187.16 476.829 ;
        RECT  179.16 2.151 181.16 476.829 ;
        RECT  173.16 2.151 175.16 476.829 ;
        RECT  167.16 2.151 169.16 476.829 ;
        RECT  161.16 2.151 163.16 476.829 ;
        RECT  155.16 2.151 157.16 476.829 ;
        RECT  149.16 2.151 151.16 476.829 ;
        RECT  143.16 2.151 145.16 476.829 ;
        RECT  137.16 2.151 139.16 476.829 ;
        RECT  131.16 2.151 133.16 476.829 ;
        RECT  125.16 2.151 127.16 476.829 ;
        RECT  119.16 2.151 121.16 476.829 ;
        RECT  113.16 2.151 115.16 476.829 ;
        RECT  107.16 2.151 109.16 476.829 ;
        RECT  101.16 2.151 103.16 476.829 ;
        RECT  95.16 2.151 97.16 476.829 ;
        RECT  89.16 2.151 91.16 476.829 ;
        RECT  83.16 2.151 85.16 476.829 ;
        RECT  77.16 2.151 79.16 476.829 ;
        RECT  71.16 2.151 73.16 476.829 ;
        RECT  65.16 2.151 67.16 476.829 ;
        RECT  59.16 2.151 61.16 476.829 ;
        RECT  53.16 2.151 55.16 476.829 ;
        RECT  47.16 2.151 49.16 476.829 ;
        RECT  41.16 2.151 43.16 476.829 ;
        RECT  35.16 2.151 37.16 476.829 ;
        RECT  29.16 2.151 31.16 476.829 ;
        RECT  23.16 2.151 25.16 476.829 ;
        RECT  17.16 2.151 19.16 476.829 ;
        RECT  11.16 2.151 13.16 476.829 ;
        RECT  5.16 2.151 7.16 476.829 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 239.328 478.98 ;
    LAYER LVTP ;
     RECT  0 0 239.328 478.98 ;
    LAYER RVTN ;
     RECT  0 0 239.328 478.98 ;
    LAYER RVTP ;
     RECT  0 0 239.328 478.98 ;
    LAYER SLVTN ;
     RECT  0 0 239.328 478.98 ;
    LAYER SLVTP ;
     RECT  0 0 239.328 478.98 ;
    LAYER M1 ;
     RECT  0 0 239.328 478.98 ;
    LAYER M2 ;
     RECT  0 0 239.328 478.98 ;
    LAYER M3 ;
     RECT  0 0 239.328 478.98 ;
    LAYER M4 ;
     RECT  0 0 239.328 478.98 ;
    LAYER M5 ;
     RECT  0 0 239.328 478.98 ;
    LAYER M6 ;
     RECT  0 0 239.328 478.98 ;
    LAYER M7 ;
     RECT  0 0 239.328 478.98 ;
    LAYER M8 ;
     RECT  0 0 239.328 478.98 ;
    LAYER M9 ;
     RECT  0 0 239.328 478.98 ;
  END
END seg_top
END LIBRARY
