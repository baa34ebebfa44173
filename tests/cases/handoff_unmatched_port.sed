# Misspelt result port
s/{rsp_valid rsp_hit/{rsp_vaild rsp_hit/
