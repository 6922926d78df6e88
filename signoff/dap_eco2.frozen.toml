# placeholder
[frozen]
except = []
