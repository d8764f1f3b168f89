# demapper output stream on the north edge, west to east
m_axis_tready
m_axis_tvalid
m_axis_tlast
m_axis_tuser[0]
m_axis_tuser[1]
m_axis_tdata[0]
m_axis_tdata[1]
m_axis_tdata[2]
m_axis_tdata[3]
m_axis_tdata[4]
m_axis_tdata[5]
m_axis_tdata[6]
m_axis_tdata[7]
m_axis_tdata[8]
m_axis_tdata[9]
m_axis_tdata[10]
m_axis_tdata[11]
m_axis_tdata[12]
m_axis_tdata[13]
m_axis_tdata[14]
m_axis_tdata[15]
m_axis_tdata[16]
m_axis_tdata[17]
m_axis_tdata[18]
m_axis_tdata[19]
m_axis_tdata[20]
m_axis_tdata[21]
m_axis_tdata[22]
m_axis_tdata[23]
m_axis_tdata[48]
m_axis_tdata[49]
m_axis_tdata[50]
m_axis_tdata[51]
m_axis_tdata[52]
m_axis_tdata[53]
m_axis_tdata[54]
m_axis_tdata[55]
m_axis_tdata[24]
m_axis_tdata[25]
m_axis_tdata[26]
m_axis_tdata[27]
m_axis_tdata[28]
m_axis_tdata[29]
m_axis_tdata[30]
m_axis_tdata[31]
m_axis_tdata[32]
m_axis_tdata[33]
m_axis_tdata[34]
m_axis_tdata[35]
m_axis_tdata[36]
m_axis_tdata[37]
m_axis_tdata[38]
m_axis_tdata[39]
m_axis_tdata[40]
m_axis_tdata[41]
m_axis_tdata[42]
m_axis_tdata[43]
m_axis_tdata[44]
m_axis_tdata[45]
m_axis_tdata[46]
m_axis_tdata[47]
m_axis_tdata[56]
m_axis_tdata[57]
m_axis_tdata[58]
m_axis_tdata[59]
m_axis_tdata[60]
m_axis_tdata[61]
m_axis_tdata[62]
m_axis_tdata[63]
