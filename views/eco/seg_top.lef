# seg_top, eco revision: written by make views (flow/views.tcl)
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
      LAYER M4 ;
        RECT  241.404 461.472 241.488 461.496 ;
    END
  END ev_data[0]
  PIN ev_data[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 464.736 241.488 464.76 ;
    END
  END ev_data[100]
  PIN ev_data[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 470.688 241.488 470.712 ;
    END
  END ev_data[101]
  PIN ev_data[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 468.384 241.488 468.408 ;
    END
  END ev_data[102]
  PIN ev_data[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 467.424 241.488 467.448 ;
    END
  END ev_data[103]
  PIN ev_data[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 462.048 241.488 462.072 ;
    END
  END ev_data[104]
  PIN ev_data[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 469.536 241.488 469.56 ;
    END
  END ev_data[105]
  PIN ev_data[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 470.112 241.488 470.136 ;
    END
  END ev_data[106]
  PIN ev_data[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 466.08 241.488 466.104 ;
    END
  END ev_data[107]
  PIN ev_data[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 464.16 241.488 464.184 ;
    END
  END ev_data[108]
  PIN ev_data[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 472.416 241.488 472.44 ;
    END
  END ev_data[109]
  PIN ev_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 466.464 241.488 466.488 ;
    END
  END ev_data[10]
  PIN ev_data[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 471.84 241.488 471.864 ;
    END
  END ev_data[110]
  PIN ev_data[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 463.776 241.488 463.8 ;
    END
  END ev_data[111]
  PIN ev_data[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 471.456 241.488 471.48 ;
    END
  END ev_data[112]
  PIN ev_data[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 473.184 241.488 473.208 ;
    END
  END ev_data[113]
  PIN ev_data[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 472.992 241.488 473.016 ;
    END
  END ev_data[114]
  PIN ev_data[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 468.96 241.488 468.984 ;
    END
  END ev_data[115]
  PIN ev_data[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 472.224 241.488 472.248 ;
    END
  END ev_data[116]
  PIN ev_data[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 468.768 241.488 468.792 ;
    END
  END ev_data[117]
  PIN ev_data[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 473.568 241.488 473.592 ;
    END
  END ev_data[118]
  PIN ev_data[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 460.896 241.488 460.92 ;
    END
  END ev_data[119]
  PIN ev_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 469.152 241.488 469.176 ;
    END
  END ev_data[11]
  PIN ev_data[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 470.496 241.488 470.52 ;
    END
  END ev_data[120]
  PIN ev_data[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 469.92 241.488 469.944 ;
    END
  END ev_data[121]
  PIN ev_data[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 471.264 241.488 471.288 ;
    END
  END ev_data[122]
  PIN ev_data[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 470.88 241.488 470.904 ;
    END
  END ev_data[123]
  PIN ev_data[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 467.232 241.488 467.256 ;
    END
  END ev_data[124]
  PIN ev_data[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 468.576 241.488 468.6 ;
    END
  END ev_data[125]
  PIN ev_data[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 465.888 241.488 465.912 ;
    END
  END ev_data[126]
  PIN ev_data[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 464.352 241.488 464.376 ;
    END
  END ev_data[127]
  PIN ev_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 466.656 241.488 466.68 ;
    END
  END ev_data[12]
  PIN ev_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 463.2 241.488 463.224 ;
    END
  END ev_data[13]
  PIN ev_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 461.856 241.488 461.88 ;
    END
  END ev_data[14]
  PIN ev_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 465.12 241.488 465.144 ;
    END
  END ev_data[15]
  PIN ev_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 467.04 241.488 467.064 ;
    END
  END ev_data[16]
  PIN ev_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 468.192 241.488 468.216 ;
    END
  END ev_data[17]
  PIN ev_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 466.272 241.488 466.296 ;
    END
  END ev_data[18]
  PIN ev_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 464.544 241.488 464.568 ;
    END
  END ev_data[19]
  PIN ev_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 472.8 241.488 472.824 ;
    END
  END ev_data[1]
  PIN ev_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 466.848 241.488 466.872 ;
    END
  END ev_data[20]
  PIN ev_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 463.008 241.488 463.032 ;
    END
  END ev_data[21]
  PIN ev_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 471.072 241.488 471.096 ;
    END
  END ev_data[22]
  PIN ev_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 469.344 241.488 469.368 ;
    END
  END ev_data[23]
  PIN ev_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 470.304 241.488 470.328 ;
    END
  END ev_data[24]
  PIN ev_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 465.696 241.488 465.72 ;
    END
  END ev_data[25]
  PIN ev_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 462.816 241.488 462.84 ;
    END
  END ev_data[26]
  PIN ev_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 472.608 241.488 472.632 ;
    END
  END ev_data[27]
  PIN ev_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 467.616 241.488 467.64 ;
    END
  END ev_data[28]
  PIN ev_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 473.376 241.488 473.4 ;
    END
  END ev_data[29]
  PIN ev_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 468 241.488 468.024 ;
    END
  END ev_data[2]
  PIN ev_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 467.808 241.488 467.832 ;
    END
  END ev_data[30]
  PIN ev_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 465.312 241.488 465.336 ;
    END
  END ev_data[31]
  PIN ev_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 469.728 241.488 469.752 ;
    END
  END ev_data[32]
  PIN ev_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 462.24 241.488 462.264 ;
    END
  END ev_data[33]
  PIN ev_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 459.36 241.488 459.384 ;
    END
  END ev_data[34]
  PIN ev_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 458.208 241.488 458.232 ;
    END
  END ev_data[35]
  PIN ev_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 464.928 241.488 464.952 ;
    END
  END ev_data[36]
  PIN ev_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 451.68 241.488 451.704 ;
    END
  END ev_data[37]
  PIN ev_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 458.016 241.488 458.04 ;
    END
  END ev_data[38]
  PIN ev_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 453.216 241.488 453.24 ;
    END
  END ev_data[39]
  PIN ev_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 472.032 241.488 472.056 ;
    END
  END ev_data[3]
  PIN ev_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 452.256 241.488 452.28 ;
    END
  END ev_data[40]
  PIN ev_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 449.952 241.488 449.976 ;
    END
  END ev_data[41]
  PIN ev_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 448.992 241.488 449.016 ;
    END
  END ev_data[42]
  PIN ev_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 449.76 241.488 449.784 ;
    END
  END ev_data[43]
  PIN ev_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 451.104 241.488 451.128 ;
    END
  END ev_data[44]
  PIN ev_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 452.448 241.488 452.472 ;
    END
  END ev_data[45]
  PIN ev_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 450.336 241.488 450.36 ;
    END
  END ev_data[46]
  PIN ev_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 452.832 241.488 452.856 ;
    END
  END ev_data[47]
  PIN ev_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 450.144 241.488 450.168 ;
    END
  END ev_data[48]
  PIN ev_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 448.8 241.488 448.824 ;
    END
  END ev_data[49]
  PIN ev_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 471.648 241.488 471.672 ;
    END
  END ev_data[4]
  PIN ev_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 449.568 241.488 449.592 ;
    END
  END ev_data[50]
  PIN ev_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 449.376 241.488 449.4 ;
    END
  END ev_data[51]
  PIN ev_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 453.024 241.488 453.048 ;
    END
  END ev_data[52]
  PIN ev_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 449.184 241.488 449.208 ;
    END
  END ev_data[53]
  PIN ev_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 452.064 241.488 452.088 ;
    END
  END ev_data[54]
  PIN ev_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 450.912 241.488 450.936 ;
    END
  END ev_data[55]
  PIN ev_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 451.296 241.488 451.32 ;
    END
  END ev_data[56]
  PIN ev_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 456.288 241.488 456.312 ;
    END
  END ev_data[57]
  PIN ev_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 450.528 241.488 450.552 ;
    END
  END ev_data[58]
  PIN ev_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 452.64 241.488 452.664 ;
    END
  END ev_data[59]
  PIN ev_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 461.088 241.488 461.112 ;
    END
  END ev_data[5]
  PIN ev_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 453.984 241.488 454.008 ;
    END
  END ev_data[60]
  PIN ev_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 450.72 241.488 450.744 ;
    END
  END ev_data[61]
  PIN ev_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 453.792 241.488 453.816 ;
    END
  END ev_data[62]
  PIN ev_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 454.944 241.488 454.968 ;
    END
  END ev_data[63]
  PIN ev_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 455.328 241.488 455.352 ;
    END
  END ev_data[64]
  PIN ev_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 457.248 241.488 457.272 ;
    END
  END ev_data[65]
  PIN ev_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 455.904 241.488 455.928 ;
    END
  END ev_data[66]
  PIN ev_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 454.752 241.488 454.776 ;
    END
  END ev_data[67]
  PIN ev_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 456.864 241.488 456.888 ;
    END
  END ev_data[68]
  PIN ev_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 454.368 241.488 454.392 ;
    END
  END ev_data[69]
  PIN ev_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 463.584 241.488 463.608 ;
    END
  END ev_data[6]
  PIN ev_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 456.096 241.488 456.12 ;
    END
  END ev_data[70]
  PIN ev_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 459.552 241.488 459.576 ;
    END
  END ev_data[71]
  PIN ev_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 455.136 241.488 455.16 ;
    END
  END ev_data[72]
  PIN ev_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 451.872 241.488 451.896 ;
    END
  END ev_data[73]
  PIN ev_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 456.672 241.488 456.696 ;
    END
  END ev_data[74]
  PIN ev_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 458.784 241.488 458.808 ;
    END
  END ev_data[75]
  PIN ev_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 454.56 241.488 454.584 ;
    END
  END ev_data[76]
  PIN ev_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 457.056 241.488 457.08 ;
    END
  END ev_data[77]
  PIN ev_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 453.6 241.488 453.624 ;
    END
  END ev_data[78]
  PIN ev_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 459.744 241.488 459.768 ;
    END
  END ev_data[79]
  PIN ev_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 463.968 241.488 463.992 ;
    END
  END ev_data[7]
  PIN ev_data[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 459.168 241.488 459.192 ;
    END
  END ev_data[80]
  PIN ev_data[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 451.488 241.488 451.512 ;
    END
  END ev_data[81]
  PIN ev_data[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 459.936 241.488 459.96 ;
    END
  END ev_data[82]
  PIN ev_data[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 457.44 241.488 457.464 ;
    END
  END ev_data[83]
  PIN ev_data[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 453.408 241.488 453.432 ;
    END
  END ev_data[84]
  PIN ev_data[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 454.176 241.488 454.2 ;
    END
  END ev_data[85]
  PIN ev_data[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 455.52 241.488 455.544 ;
    END
  END ev_data[86]
  PIN ev_data[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 457.824 241.488 457.848 ;
    END
  END ev_data[87]
  PIN ev_data[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 458.592 241.488 458.616 ;
    END
  END ev_data[88]
  PIN ev_data[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 460.128 241.488 460.152 ;
    END
  END ev_data[89]
  PIN ev_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 463.392 241.488 463.416 ;
    END
  END ev_data[8]
  PIN ev_data[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 458.4 241.488 458.424 ;
    END
  END ev_data[90]
  PIN ev_data[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 455.712 241.488 455.736 ;
    END
  END ev_data[91]
  PIN ev_data[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 465.504 241.488 465.528 ;
    END
  END ev_data[92]
  PIN ev_data[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 462.624 241.488 462.648 ;
    END
  END ev_data[93]
  PIN ev_data[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 458.976 241.488 459 ;
    END
  END ev_data[94]
  PIN ev_data[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 461.28 241.488 461.304 ;
    END
  END ev_data[95]
  PIN ev_data[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 457.632 241.488 457.656 ;
    END
  END ev_data[96]
  PIN ev_data[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 461.664 241.488 461.688 ;
    END
  END ev_data[97]
  PIN ev_data[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 460.704 241.488 460.728 ;
    END
  END ev_data[98]
  PIN ev_data[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 460.512 241.488 460.536 ;
    END
  END ev_data[99]
  PIN ev_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 462.432 241.488 462.456 ;
    END
  END ev_data[9]
  PIN ev_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 460.32 241.488 460.344 ;
    END
  END ev_ready
  PIN ev_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.404 456.48 241.488 456.504 ;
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
     RECT  0 0 241.488 476.843 ;
    LAYER LVTP ;
     RECT  0 0 241.488 476.843 ;
    LAYER RVTN ;
     RECT  0 0 241.488 476.843 ;
    LAYER RVTP ;
     RECT  0 0 241.488 476.843 ;
    LAYER SLVTN ;
     RECT  0 0 241.488 476.843 ;
    LAYER SLVTP ;
     RECT  0 0 241.488 476.843 ;
    LAYER M1 ;
     RECT  0 0 241.488 476.843 ;
    LAYER M2 ;
     RECT  0 0 241.488 476.843 ;
    LAYER M3 ;
     RECT  0 0 241.488 476.843 ;
    LAYER M4 ;
     RECT  0 0 241.488 476.843 ;
    LAYER M5 ;
     RECT  0 0 241.488 476.843 ;
    LAYER M6 ;
     RECT  0 0 241.488 476.843 ;
    LAYER M7 ;
     RECT  0 0 241.488 476.843 ;
    LAYER M8 ;
     RECT  0 0 241.488 476.843 ;
    LAYER M9 ;
     RECT  0 0 241.488 476.843 ;
  END
END seg_top
END LIBRARY
