# Registers of release 1.2 whose next state changes in revision 2
u_sorter/best[*
u_sorter/second[*
u_config/response_data[0]$*
u_config/response_data[1]$*
u_config/response_data[2]$*
u_config/response_data[3]$*
u_config/response_data[4]$*
u_config/response_data[5]$*
u_config/response_data[8]$*
u_config/response_data[9]$*
u_config/response_data[10]$*
u_config/response_data[11]$*
u_config/response_data[12]$*
u_config/response_data[13]$*
u_config/response_data[16]$*
u_config/response_error$*
