# Region miter to one flat module

hierarchy -top tnr
setattr -unset keep_hierarchy
setattr -mod -unset keep_hierarchy
flatten
opt_clean
